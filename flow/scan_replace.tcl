# Scan replacement

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable == "NULL"} {
    error "scan replacement: no scan_en net in [$block getName]"
}

# Swap every flop for the scan flop of its drive and flavor
set replaced 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor]} {
        continue
    }
    set scan_master [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$flavor]
    set name [$inst getName]
    set nets [dict create]
    foreach term {CLK D QN} {
        dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {term net} $nets {
        if {$net != "NULL"} {
            [$scan_inst findITerm $term] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr replaced
}

# Refuse flops that have no scan twin
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
        error "scan replacement: [$inst getName] ($master_name) has no scan twin"
    }
}
puts "scan replacement: $replaced flops swapped to SDFH"

# Open inferred clock gates with scan_en
# The ICG inside each wue_clock_gate wrapper (leaf name u_icg) keeps the test enable that the RTL
# gives it, which is test_mode for a partition's root gate.
set opened 0
set kept {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    set test_enable [$inst findITerm SE]
    if {[regexp {(^|[/.])u_icg$} $name]} {
        set test_net [$test_enable getNet]
        if {$test_net == "NULL" || [$test_net getName] != "test_mode"} {
            error "scan replacement: wrapper gate $name has no test_mode on SE"
        }
        lappend kept $name
        continue
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr opened
}
puts "scan replacement: $opened inferred clock gates on scan_en, wrapper gates kept on test_mode: $kept"

# Remove tie cells left without loads
foreach inst [$block getInsts] {
    if {![regexp {^TIE(LO|HI)} [[$inst getMaster] getName] -> polarity]} {
        continue
    }
    set net [[$inst findITerm [string index $polarity 0]] getNet]
    if {$net == "NULL"} {
        odb::dbInst_destroy $inst
    } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}
