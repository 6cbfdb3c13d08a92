# Power grid

set level $::env(LEVEL)
set build_dir $::env(BUILD)
read_db $build_dir/2_floorplan.odb

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level != "wue_top"} {
    # Build the partition grid with its supply pins on M5
    define_pdn_grid -name core -voltage_domains CORE -pins M5
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}

    # Join the macros' M4 supply bars to the M5 straps
    define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeregfile_128x64 \
        -halo {0.5 0.5 0.5 0.5}
    add_pdn_connect -grid memories -layers {M4 M5}
} else {
    # Build the top grid with an M8 and M9 mesh for the bumps
    define_pdn_grid -name core -voltage_domains CORE -pins M9
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
    add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 2.0
    add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 2.0
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    # Space the stacked V5 to V7 cuts at 80 nm and the V8 cuts at 114 nm. pdngen's default arrays
    # leave them closer than the kit's deck allows, although the technology LEF accepts them.
    # Eight rows at most keep each stack's M6 and M7 shapes under M6.W.2's 640 nm: the full 1.6 um
    # of the M8 strap gave 20 rows and 1.574 um shapes.
    add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 8
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

    # Drop via stacks from M8 onto the partitions' M5 pins
    define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {wue_bank wue_ingress}
    add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 8
}

pdngen

# Fail on any supply pin left off the grid
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $build_dir/3_pdn.odb
