Top on the partitions' final views
==================================

``wue_top`` from its clock tree to GDS again, on the ingress's final views
(runs/route_ingress_3.rst) and the bank's views of runs/route_bank_3.rst,
and its first ``signoff run``. The floorplan, power grid and placement of
runs/route_top_3.rst were kept (die 433.728 x 289.440 um). The tree before
was built on the ingress's tree-stage view, and on the final views the top
missed hold by 50.7 ps at FF where grad_valid reaches the ingress by a
plain wire. Clock tree to detailed routing with the flow of commit
274baaa at 6 threads, the swap ECO of commit e63aca2, the buffering ECO
and finish of commit 6a6de17.

.. image:: wue_top_final_4.png
   :width: 480

Stages
  Lines from the stage logs::

    worst slack max -38.06   worst slack min -50.88    (tree, placement parasitics)
    final | 0 | 798 | 0 | +0.1% | -51.026 | -3261.519 | u_ingress/grad_valid   (tree, shift-mode hold repair)
    worst slack max 33.84    worst slack min -1.60     (global routing, repaired)
    Total          7529834   353713    4.70%    0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.        (seventh pass, 48 minutes, 9.9 GB peak)
    eco: 4 drivers swapped to SLVT
    worst slack max 73.07    worst slack min -1.75     (after the swaps, extracted)

  grad_valid is one of the 131 ports that feed one partition pin and are
  kept as dont_touch wires, so neither the tree's nor global routing's hold
  repair could buffer it.

A wrong fix, tried and reverted
  The first version of the hold step slowed the buffer that drives only the
  ingress's clock pin (wire8087, SLVT to LVT to RVT)::

    eco: hold -1.7 ps at a plain wire into u_ingress
    eco: hold -4.1 ps at a plain wire into u_ingress
    eco: hold -9.4 ps at a plain wire into u_ingress

  A later capture clock moves the hold requirement later, so the miss grew.
  The step was removed before any database was kept.

Buffering and hold ECO (``eco-route``)
  The stage opens the dont_touch wires to hold repair::

    [INFO RSZ-0032] Inserted 1 hold buffers.                  (shift mode; functional mode had none left)
    eco_route: 131 dont_touch wires open to hold repair
    max displacement          100.3 u                         (no row lies between the west port and the ingress)
    eco_route: 1 cells added, 2 nets to route, 0 wires removed
    [INFO DRT-0199]   Number of violations = 0.               (sixth pass, 42 minutes at 6 threads, 14.4 GB peak)

  The router kept every other wire. The hold buffer (BUFx2, RVT) sits in
  the channel east of the ingress at (102.5, 125.0) um, and grad_valid
  crosses the ingress to it on M6 and M7.

Finish (SS)::

    worst slack max 73.09   worst slack min 31.11   tns max 0.00
    gds: PASS build/wue_top/6_final.gds, 253 cells

  A session with both corners read on the final SPEF gave grad_valid +52.0
  ps of hold at FF in the functional mode, through ``hold10018`` (30.6 ps).

Sign-off run
  ``signoff run signoff/wue_top.toml --out build/signoff/wue_top -j 4
  --record``, both modes, the partitions timed by their views. The bank's
  GDS in this run is that of runs/route_bank_3.rst, with its short::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 130 ports meet logic with no buffer or pad between: grad_data[0], grad_data[100], grad_data[101], grad_data[102], grad_data[103] and 125 more
    FAIL  slack        27 of 30 items passed
            fail hold/shift/SS: -0.10434 ns (at least 0), rst_n to u_reset.u_core_sync.stage1$_DFF_P_/D; 4 of 5717 endpoints miss, by 0.1925 ns in all
            fail hold/shift/TT: -0.087663 ns (at least 0), rst_n to u_reset.u_core_sync.stage1$_DFF_P_/D; 4 of 5717 endpoints miss, by 0.1708 ns in all
            fail hold/shift/FF: -0.076796 ns (at least 0), rst_n to u_reset.u_core_sync.stage1$_DFF_P_/D; 4 of 5717 endpoints miss, by 0.1579 ns in all
            (report at SS: u_reset.u_core_sync.stage1 -104.3 ps, stage2 -18.6 ps,
             u_reset.u_apb_sync.stage1 -48.1 ps, stage2 -21.4 ps)
    FAIL  equiv        5 of 6 items passed
            fail macros: 4 of 670 macro inputs differ from the synthesised netlist: u_ingress/scan_in[0], u_ingress/scan_in[1], u_ingress/scan_in[2], u_ingress/scan_in[3]
    FAIL  routing      5 of 6 items passed
            fail shorts: 5 shorts: VSS to the obstruction of u_bank0 on M2 at 186.624 112.316 um, VSS to the obstruction of u_bank1 on M2 at 351.216 112.316 um, VSS to the obstruction of u_bank2 on M2 at 186.624 228.956 um, VSS to the obstruction of u_bank3 on M2 at 351.216 228.956 um, VSS to the obstruction of u_ingress on M2 at 52.276 228.956 um
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 446 crossings with no [[crossing]] entry: presetn (asynchronous) to u_reset.u_apb_sync.stage2 (pclk), ...
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 110.54 ps (at most 60), u_apb.u_commit.req$_SDFF_PN0_/CLK; 3 of 2536 pins over
    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 4.7677 % (at most 2.5), 33.4 mV at wire8088 (168.696, 228.96)
    FAIL  rtl          5 of 6 items passed
            fail macros: 4 of 670 macro inputs differ from the RTL: u_ingress/scan_in[0], u_ingress/scan_in[1], u_ingress/scan_in[2], u_ingress/scan_in[3]

  The other checks that had ended passed: size, structure, design,
  placement, grid, parasitics, corners, macros, power, constrained,
  exceptions, bench, sdc, gatesim, coverage, lvs and mutants. The drc
  check, the last, had finished 147 of its windows after about 40 minutes
  when the results were committed, so the run has no verdict line and
  wrote no row in runs/signoff.csv.

Diagnosis of the three timing and netlist misses
  port_buffers
    The plain feed-through wires, chosen in runs/route_top_1.rst for timing,
    are what the electrical check forbids: every digital port needs a
    buffer. They need port buffers placed beside the partition pins, which
    the floorplan does not allow today (no row lies between the die's west
    edge and the ingress). That is a floorplan and placement change.
  hold in shift mode
    The flow loads the functional SDC first and the shift SDC on top of it
    in the same session, and OpenSTA adds constraints without clearing
    them, so the functional ``set_false_path -hold -from rst_n`` (and
    presetn) stayed in force in shift mode. A session that read the
    functional SDC and then the shift one found no hold path from rst_n
    at all; the sign-off run times it in shift mode, where the reset
    synchronizers' clock arrives 114 ps after the mean at SS. OpenSTA's
    ``set_mode`` crashed on this database (Signal 11 in
    Sdc::deleteConstraints), so each mode's hold repair needs a session of
    its own.
  equiv on the ingress's scan inputs
    Scan stitching threads the top's own flip-flops ahead of the ingress,
    so u_ingress/scan_in is driven by a top flip-flop where the RTL drives it
    from the scan_in ports. The stitching has to keep the partitions' scan
    inputs on their RTL drivers.

  Each of the three needs the top's placement stage run again.

Own checks (``make check-own LEVEL=wue_top``)::

    check_scan: PASS wue_top scan shift, 5 chains, database checks and simulation passed (232 s)
    check_slvt: PASS wue_top, SLVT 0.5% of 18043 standard cells (86), limit 35%
    check_hold_area: PASS wue_top, 1019 hold buffers of 74.3 um2, 3.06% of 2426.0 um2 standard-cell area, limit 10%
    check_clock_slew: FAIL wue_top TT func, worst 110.5 ps at u_apb.u_commit.req$_SDFF_PN0_/CLK, 47 of 3125 clock pins over 60 ps
    check_layers: PASS wue_top, 0 of 18903 signal wires above M7

Crossings
  The top's configuration listed no crossing, and the full run failed
  ``crossings`` with 446 unlisted crossings in nine groups. The entries now
  in signoff/wue_top.toml follow the plan's crossings (synchronized
  requests and acknowledges, the two reset synchronizers, and data held
  while its request or acknowledge is up). A run of that check alone
  passes::

    signoff run signoff/wue_top.toml --only crossings --out build/signoff/top_cross -j 2
    PASS  crossings    8 of 8 items passed, 53 s

Flat timing and skew through the hierarchy
  ``make hierarchy-checks`` on the final netlists and SPEF of this top and
  the ingress of runs/route_ingress_3.rst, one corner and mode a session.
  The bank's final files were written again by runs/route_bank_4.rst while
  the sessions ran: SS func, SS shift and FF func read the bank of
  runs/route_bank_3.rst, and FF shift and idle power the bank of
  runs/route_bank_4.rst, which differ in one net's wires::

    flat timing SS func: FAIL setup WNS 3.8 ps TNS 0.0 ps, hold WNS -15.4 ps TNS -15.4 ps, boundary setup 39.8 hold 6.9, SPEF
    flat timing SS shift: FAIL setup WNS 476.5 ps TNS 0.0 ps, hold WNS -104.0 ps TNS -191.9 ps, boundary setup 4432.1 hold 49.7, SPEF
    flat timing FF func: FAIL setup WNS 273.9 ps TNS 0.0 ps, hold WNS -20.1 ps TNS -815.3 ps, boundary setup 324.2 hold -20.1, SPEF
    flat timing FF shift: FAIL setup WNS 717.2 ps TNS 0.0 ps, hold WNS -74.7 ps TNS -225.2 ps, boundary setup 4693.9 hold -8.0, SPEF
    hierarchy skew SS func: FAIL clk 197.3 ps over 34972 pins, pclk 71.5 ps over 361 pins, limit 100 ps

  Late arrival of clk at SS (ps)::

    level           pins       min      mean       max    spread
    top             2175     668.5     687.3     726.4      57.9
    u_bank0         5791     560.1     569.2     605.9      45.8
    u_bank1         5791     595.7     604.7     641.4      45.8
    u_bank2         5791     597.6     606.6     643.4      45.8
    u_bank3         5791     660.3     669.3     706.2      45.9
    u_ingress       9633     691.7     727.3     757.4      65.7

  Each partition's own spread is under 66 ps, but the top's tree reaches
  the four banks 100 ps apart, so the top balances their clock pins and
  not their registers. The flat hold misses sit where the top's ports
  meet registers: grad_data into the ingress's link registers (-20.1 ps
  at FF), scan_in[1] into the egress (-15.4 ps at SS) and the reset
  synchronizers in shift mode (-104 ps at SS, as the sign-off run found).
  The ports count from the mean arrival of the whole hierarchy here
  (648.7 ps at SS), earlier than the top's own registers.

Idle power (``make hierarchy-checks``, standard cells at TT on the final
SPEF, from the testbench's idle and sustained segments)::

    idle power busy: standard cells 2.710256e-01 W, row memories 7.891826e-02 W, SPEF
    idle power: PASS idle 5.877 mW is 2.2% of sustained 271.026 mW (limit 15%), standard cells at TT, SPEF
