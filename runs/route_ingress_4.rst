Ingress routed from the tree of cts_ingress_2, and its sign-off run
===================================================================

The ingress's clock tree and global routing of runs/cts_ingress_2.rst
(placement of runs/route_ingress_3.rst, tree with the buffered clock port
wire and the functional test-control values, slew repair 25% below the
limit), taken on through detailed routing, the swap ECO, finish, GDS and
views by the flow of commit 5633390 (``ECO_ROUTE_wue_ingress = 0``), and
judged by one ``signoff run`` with ``--record`` at 4 cores.

.. image:: wue_ingress_final_2.png
   :width: 240

The picture is this run's GDS.

Detailed routing
  The first attempt, at 8 threads, ended with the session that ran it after
  its eighth pass (runs/cts_ingress_2.rst). The second started again from
  the global routes at 14 threads, alone with the bank's rebuild at 4
  threads for its last passes. Violations after each pass::

    pass    1       2       3       4      5      6    7    8    9    10  11  12  13  14  15  16  17
    count   52,751  20,830  20,768  3,823  1,492  792  411  278  144  104  78  43  21  10  10  10  0

  The counts of the first eight passes equal those at 8 threads. Two hours
  23 minutes in the router (2 h 30 min for the stage), peak 31.8 GB. The
  passes before the last had their markers in x 40 to 80 um, y 160 to
  200 um (144 markers after the ninth pass: 68 in the 20 um square at
  (60, 160) um, 61 in that at (40, 180) um). Wire 695,255 um: M2 136,658,
  M3 283,844, M4 163,417, M5 111,335 um; global routing had estimated
  862,790 um.

Swap ECO
  On the extraction of the routed wires, at SS in functional mode::

    eco: before   worst slack max -11.60   worst slack min 4.82
    359 pins over 160 ps (35 over 400 ps, 15 at 867 to 883 ps)
    eco: 92 drivers swapped to SLVT
    eco: setup round 1, worst slack -11.6 ps  (262 cells swapped)
    eco: setup round 2, worst slack 5.7 ps
    eco: after    worst slack max 5.73    worst slack min 4.82
    246 pins over 160 ps

Sign-off run
  ::

    signoff run signoff/wue_ingress.toml --out build/signoff/wue_ingress_2 -j 4 --record

  Lines as printed, the reasons of open items cut::

    PASS  placement    4 of 4      OPEN  size        1 of 2
            fail cells: 79916 cells (at most 63000), buffers and ties aside; 42000 planned
    PASS  design      14 of 14     PASS  structure   6 of 6     PASS  grid        7 of 7
    PASS  crossings    2 of 2      PASS  lvs         7 of 7     PASS  equiv       5 of 5
    OPEN  electrical   7 of 13
            fail slew/func/SS: 236 pins over; worst _096529_/B2 0.8679 ns (at most 0.16), _097655_/A1 0.8678 ns
            fail slew/func/TT: 175 pins over; worst _096529_/B2 0.8666 ns
            fail slew/func/FF: 174 pins over; worst _096529_/B2 0.8805 ns
            (the same three lines for shift mode)
    PASS  parasitics   3 of 3      PASS  slack      30 of 30    PASS  corners    11 of 11
    PASS  power        3 of 3      PASS  bench      15 of 15    PASS  exceptions  3 of 3
    PASS  constrained 19 of 19
    FAIL  clocks       9 of 10
            fail port_skew/func/SS/clk: 0.058382 ns (at most 0.05555), u_link.input_data[123]$_DFFE_PP_/CLK at 0.3103, mean 0.3687; 14 of 332 port registers over
    PASS  sdc         22 of 22     PASS  coverage    3 of 3     PASS  ir          2 of 2
    PASS  routing      6 of 6      PASS  rtl         5 of 5     PASS  gatesim    24 of 24

  The end of the run is in the section "Verdict" below.

  Against runs/signoff_ingress_1.rst (the earlier tree and routing of the
  same placement): slow pins at SS 236 against 412, but the worst 867.9 ps
  against 498.5 ps; the clocks check, which passed there, fails on DR-9
  by 2.8 ps.

The slow pins
  A probe of the routed database with the ECO's extraction listed the
  driver and the wire of each pin over the limit at SS. The worst are on
  placement repeaters' nets crossing the crowded area from south to north::

    net        driver                 loads  to worst load  routed wire  at global routing  extracted
    net37796   place37796 BUFx6f      21     56 um          258.0 um     29.0 ps            877.5 ps
    net29915   place29915 BUFx2       1      65 um          247.2 um     69.3 ps            653.8 ps
    net30329   place30329 BUFx2       1      64 um          265.7 um     63.7 ps            628.8 ps
    net37642   place37642 BUFx5       14     55 um          165.3 um     24.8 ps            424.6 ps

  ("at global routing": the worst load slew that ``estimate_parasitics
  -global_routing`` gave on the database of global routing; "extracted":
  the ECO's extraction of the routed wires; "to worst load": from the
  driver's origin to the worst load's, x plus y.) The two nets with one
  load were routed 3.8 and 4.2 times the distance of their pins, on M2 and
  M3, through the area where the router's violations had stayed longest;
  net37796's extraction holds 50.2 fF and resistors summing to 12.7 kOhm. Global routing had taken them as
  short wires, so its slew repair, even at 25% below the limit, saw
  nothing to mend. The slew margin changed which nets end slow, not why.

The port registers
  The clocks check's 14 port registers are early ones: 310.3 ps at the
  worst against a mean of 368.7 ps. No stage of the flow looks at port
  registers; the earlier tree met DR-9 without it.

Verdict
  The run's last lines::

    PASS  drc          3 of 3      (the deck on 51 of the die's 253 windows)
    PASS  mutants      2 of 2      (survivors 9 and 110, as in runs/signoff_ingress_1.rst)
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=86501 die_area_um2=22731 cell_area_um2=12914 wire_length_um=6.9526e+05
             power_mw=3.106 period_ns=1.111 setup_slack_ns=0.005732 hold_slack_ns=0.004823
    SIGNOFF FAIL wue_ingress (not signed off): 23 passed; failed: clocks; open: size, electrical

  It took 70 minutes beside the bank's detailed routing, a global routing
  trial and a clock tree stage. Setup +5.7 ps and hold +4.8 ps at sign-off
  (+3.8 and +1.1 ps in runs/signoff_ingress_1.rst). runs/signoff.csv
  holds this run's row for the ingress. The clocks check fails because no
  pending row names it; signoff/pending now lists it with its figure.

Own checks
  ``make check-own LEVEL=wue_ingress`` on this run's final database::

    check_scan: PASS wue_ingress scan shift, 4 chains, database checks and simulation passed (802 s)
    check_slvt: PASS wue_ingress, SLVT 4.2% of 99997 standard cells (4243), limit 35%
    check_hold_area: PASS wue_ingress, 1404 hold buffers of 102.4 um2, 0.79% of 12914.3 um2 standard-cell area, limit 10%
    check_clock_slew: PASS wue_ingress TT func, worst 45.4 ps at u_link.halted$_SDFF_PN0_/CLK, 0 of 11451 clock pins over 60 ps
    check_clock_slew: PASS wue_ingress TT shift, worst 45.4 ps at u_link.halted$_SDFF_PN0_/CLK, 0 of 11451 clock pins over 60 ps
    check_clock_slew: INFO wue_ingress SS func, worst 52.2 ps at u_link.halted$_SDFF_PN0_/CLK over 11451 clock pins
    check_layers: PASS wue_ingress, 0 of 100141 signal wires above M5
    check-own: PASS wue_ingress, all five checks passed

  The buffered clock port wire cured DR-8 on the ingress: no clock pin
  over 60 ps at TT (149.4 ps at the root buffer's input before).

What follows
  - Port registers: the clock tree stage gets a step that delays early
    port registers towards the mean (``PORT_REGISTER_WINDOW``); see
    runs/cts_ingress_3.rst.
  - The crowded area: global routing keeps more of M2 and M3 back in
    x 40 to 80 um, y 150 to 205 um (``GRT_CROWDED_REGION``), so that it
    takes the detours itself and the slew repair judges them; see
    runs/cts_ingress_3.rst for what global routing made of it.
