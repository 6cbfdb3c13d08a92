Ingress from synthesis with its crowded area placed at 45%, and its sign-off run
===============================================================================

``wue_ingress`` built from synthesis to GDS and views by the flow of commit
f1a26cf (``PLACE_CROWDED_DENSITY_wue_ingress = 45``, the clock tree stage's
port-register step at a 40 ps window, ``ECO_ROUTE_wue_ingress = 0``), in an
empty build folder, and judged by one ``signoff run`` with ``--record`` at
4 cores. Synthesis to global routing at 8 threads, detailed routing at 14,
the swap ECO, finish and views at 4.

.. image:: wue_ingress_place_8.png
   :width: 240

.. image:: wue_ingress_final_3.png
   :width: 240

The first picture is the placement: the area x 40 to 80 um, y 150 to
205 um is held to 45% in global placement and shows as the lighter
rectangle in the upper half. The second is this run's GDS.

Stages, lines from the stage logs
  ::

    summary wue_ingress: cells 86501 ...                            (synthesis, as before)
    [INFO GPL-0041] Total routing overflow: 38.2108                  (placer's estimate; 68.3 at full density)
    worst slack max -14.62   tns max -356.88                         (placement, SS)
    cts: port registers, round 1: 323, 337.3 to 412.5 ps against a mean of 399.4 ps, 131 early and 0 late by more than 40 ps
    cts: port registers, round 3: 323, 361.0 to 412.5 ps against a mean of 399.8 ps, 0 early and 0 late by more than 40 ps
    cts: 150 buffers in front of port registers' clock pins
    worst slack max -16.57   worst slack min 13.30   tns max -66.36  (tree)
    Total          2554064       1195372           46.80%             0 /  0 /  0   (global routing, 10 extra rounds)
    worst slack max -33.06   worst slack min 14.08   tns max -170.25 (after global-route repair)

  The placement's figures equal those of the trial at 45% in
  runs/cts_ingress_3.rst. Global routing ended without overflow.

Detailed routing
  Violations after each pass, 14 threads, alone on the machine with the
  bank's rebuild at 4 threads for its first minutes::

    pass    1       2       3       4      5      6    7    8    9    10   11  12  13  14  15  16  17
    count   49,994  16,633  16,069  3,049  1,287  728  479  248  194  166  99  61  19  8   7   7   0
    [INFO DRT-0267] cpu time = 08:58:26, elapsed time = 00:58:36, memory = 24532.57 (MB), peak = 31931.89 (MB)

  58 minutes against 2 h 23 min for the placement at full density
  (runs/route_ingress_4.rst), with the same number of passes. Wire
  720,783 um: M2 136,527, M3 295,627, M4 164,864, M5 123,764 um.

Swap ECO
  On the extraction of the routed wires, at SS in functional mode::

    worst slack max -40.21   worst slack min 8.12                   (before)
    87 pins over 160 ps, worst _144087_/A2 394.5 ps                 (359 before, worst 877 ps)
    eco: setup round 3, worst slack 6.4 ps
    eco: 238 swaps written
    34 pins over 160 ps, worst _144087_/A2 369.9 ps                 (after; 246 before)

Sign-off run
  ::

    signoff run signoff/wue_ingress.toml --out build/signoff/wue_ingress_3 -j 4 --record

  The pending row for the clocks check had been taken out before the run.
  Lines as printed, the reasons of open items cut::

    OPEN  size         1 of 2      fail cells: 79916 cells (at most 63000), buffers and ties aside; 42000 planned
    OPEN  electrical   7 of 13
            fail slew/func/SS: 34 pins over; worst _144087_/A2 0.3699 ns (at most 0.16), _148381_/A2 0.3421 ns
            fail slew/func/TT: 27 pins over; worst _144087_/A2 0.3289 ns
            fail slew/func/FF: 18 pins over; worst _144087_/A2 0.3092 ns
            (the same three lines for shift mode)
    FAIL  clocks       9 of 10
            fail port_skew/func/SS/clk: 0.056354 ns (at most 0.05555), u_link.input_first$_DFFE_PP_/CLK at 0.3114, mean 0.3678; 1 of 329 port registers over
    SIGNOFF FAIL wue_ingress (not signed off): 23 passed; failed: clocks; open: size, electrical

  placement, structure, design, grid, crossings, equiv, lvs, parasitics,
  slack (30 of 30), corners, coverage, bench, routing, power, exceptions,
  constrained, sdc, rtl, ir, gatesim, drc and mutants pass. Figures:
  setup +6.4 ps, hold +8.1 ps, 3.360 mW, cell area 12,963 um2, wire
  720,784 um. The run took about 30 minutes beside the bank's ECO.
  runs/signoff.csv holds this run's row for the ingress.

Against runs/route_ingress_4.rst
  .. list-table::
     :header-rows: 1

     * - Figure
       - route_ingress_4
       - This run
     * - pins over 160 ps at SS (sign-off)
       - 236, worst 867.9 ps
       - 34, worst 369.9 ps
     * - port registers over DR-9 at SS (sign-off)
       - 14 of 332, 58.4 ps early
       - 1 of 329, 56.4 ps early
     * - detailed routing
       - 17 passes, 2 h 23 min
       - 17 passes, 58 min
     * - setup / hold at sign-off
       - +5.7 / +4.8 ps
       - +6.4 / +8.1 ps

The slow pins
  A probe of the final database with its SPEF at SS listed the driver of
  each pin over the limit. All are placement repeaters and a few logic
  cells, in or beside the crowded area, with one or few loads 45 to 75 um
  away::

    net31233  place31233 BUFx2_SL  at (65.2, 194.9)  1 load  74.6 um  _144087_/A2 369.9 ps
    net31176  place31176 BUFx2_SL  at (62.9, 192.8)  1 load  73.0 um  _148381_/A2 342.1 ps
    net31648  place31648 BUFx3_SL  at (71.7, 179.6)  1 load  67.8 um  _100600_/A2 333.6 ps
    net39493  place39493 BUFx5_SL  at (62.5, 119.3)  7 loads 62.3 um  place39491/A 300.9 ps

  ("74.6 um": from the driver's origin to the farthest load's, x plus y.)
  The swap ECO had already made them SLVT. A BUFx2 cannot drive such a
  wire within 160 ps at SS; a larger driver or a repeater can, which only
  the buffering ECO with incremental routing gives, and the ingress skips
  it.

The port register
  A probe of the same database found the sign-off's 329 port registers as
  every register that an input reaches, or that reaches an output, through
  combinational cells only. u_link.input_first, 62.5 ps before the mean on
  the probe's arrivals (56.4 ps at sign-off, whose arrivals and mean read
  20 to 26 ps lower), is not at the far end of any port's worst path: its
  path from grad_valid has 127 ps of slack. The clock tree stage takes one
  register a port, the far end of its worst path, and found 323, so this
  register got no delay buffer. The probe's other early ones: u_link's
  input_last, in_step, sets[0], sets[1] and input_valid, 51 to 52 ps
  early.

Own checks
  ``make check-own LEVEL=wue_ingress`` on this run's final database::

    check_scan: PASS wue_ingress scan shift, 4 chains, database checks and simulation passed (410 s)
    check_slvt: PASS wue_ingress, SLVT 4.8% of 100566 standard cells (4804), limit 35%
    check_hold_area: PASS wue_ingress, 1440 hold buffers of 105.0 um2, 0.81% of 12963.3 um2 standard-cell area, limit 10%
    check_clock_slew: PASS wue_ingress, worst 40.6 ps at TT, every clock pin within 60 ps in func and shift
    check_clock_slew: INFO wue_ingress SS func, worst 48.8 ps at clkbuf_leaf_508_g_channel[0].u_channel.clk/A over 11751 clock pins
    check_layers: PASS wue_ingress, 0 of 100710 signal wires above M5
    check-own: PASS wue_ingress, all five checks passed

What follows
  - The port-register step moves to a file of its own
    (flow/port_registers.tcl); the buffering ECO takes every register of a
    port's combinational cone, on the extracted wires, and delays each one
    more than the window before the mean.
  - The buffering ECO with incremental routing, skipped on the ingress
    since runs/eco_route_2.rst for the thousands of violations that 93 slew
    buffers in one area made, is tried again now that 34 pins are over.
