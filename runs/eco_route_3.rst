Buffering ECO on the ingress of route_ingress_5, a trial
========================================================

The ingress's swap ECO database of runs/route_ingress_5.rst, copied to a
build folder of its own, taken through the buffering and hold ECO with
incremental routing (``make finish views ECO_ROUTE_wue_ingress=1`` on the
command line, ``-o`` on the swap ECO's database, 8 threads). The settings
keep ``ECO_ROUTE_wue_ingress = 0``; this run is a trial of the stage on
the ingress, where runs/eco_route_2.rst had stopped it for the router's
violations around 93 new slew buffers. The stage now also delays the early
registers of every port cone (``PORT_REGISTER_WINDOW``, 40 ps, on the
extracted wires).

.. image:: wue_ingress_final_4.png
   :width: 240

The picture is the trial's GDS after two rounds.

Round 1 (eco_route.tcl of commit 223051d, then 345a860)
  The first start stopped in the router's first pass::

    [ERROR DRT-1231] Pin g_channel\[1\].u_channel.store\[130\]$_DFFE_PP_/SE does not have access point

  on a net that the round had not touched. A second start, with the nets
  of every unchanged cell beside a new, moved or resized one routed again
  (190 nets), stopped on the same pin. The stage now catches DRT-1231,
  removes the wire of that pin's net and starts the router again in the
  same session (commit 345a860); the third start went through::

    eco_route: 16 drivers resized on their extracted wires
    eco_route: port registers, round 1: 329, 331.4 to 413.3 ps against a mean of 393.9 ps, 14 early and 0 late by more than 40 ps
    eco_route: port registers, round 3: 329, 354.1 to 413.3 ps against a mean of 394.0 ps, 0 early and 0 late by more than 40 ps
    eco_route: 20 buffers in front of port registers' clock pins
    worst slack max 6.43   worst slack min 6.51                    (after repair, functional mode)
    eco_route: 23 cells added, 234 nets to route, 209 wires removed
    eco_route: wire of net40654 removed for g_channel\[1\].u_channel.store\[130\]$_DFFE_PP_/SE (DRT-1231)
    violations after each pass: 2,588  452  312  126  81  69  69  12  12  0
    [INFO DRT-0267] cpu time = 03:27:33, elapsed time = 00:36:32, memory = 33175.98 (MB), peak = 36769.66 (MB)
    eco_extract: round 1, 36 pins over 155 ps at SS

  The router started again from its first pass over far more than the
  234 nets (2,588 violations after it), and still ended clean in ten
  passes. A probe of the round's database with its extraction at SS in
  functional mode read all 329 port registers within 38.9 ps of the mean
  (u_link.input_data[12] the earliest, 354.9 against 393.8 ps), setup
  +4.6 ps.

  The slow pins did not move: repair_design found 12 slew violations on
  its own estimate of the wires, resized 3 cells and added 2 buffers,
  while the extraction read 36 pins over 155 ps, among them the same
  pins as before the round (``_100600_/A2`` 332.5 ps). The repair does
  not time a net on its routed wire, and the router had led these wires
  round the crowded area.

Round 2 (eco_route.tcl of commit 752f490)
  The nets over the limit on their extracted wires are now routed again
  too, so that the router can find a shorter wire::

    eco_route: 2 drivers resized on their extracted wires
    eco_route: port registers, round 1: 329, 354.9 to 413.1 ps against a mean of 393.8 ps, 0 early and 0 late by more than 40 ps
    eco_route: 13 nets over the limit on their extracted wires, 10 more to route again
    eco_route: 7 cells added, 82 nets to route, 73 wires removed
    violations after each pass: 942  114  88  40  40  0
    eco_extract: round 2, 20 pins over 155 ps at SS

  Routing the slow nets again brought the pins over 155 ps from 36 to 20,
  but not the worst: ``_100600_/A2`` read 327.8 ps (332.5 before). Its net
  (net31648, a BUFx3 to one load 68 um away) holds 34.9 fF and 6.75 kOhm
  in the final SPEF, about two and a half times what a straight wire of
  that length holds: the router led it round again. Round 3 had started
  with the same script and was stopped, and the trial was finished after
  two rounds (``ECO_ROUTE_ROUNDS=2`` on the command line, ``-o`` on round
  1's database and extraction)::

    worst slack max 3.03   worst slack min 22.93   tns max 0.00       (finish, SS)
    gds: PASS .../ingress_eco/wue_ingress/6_final.gds, 219 cells

Sign-off run
  ``signoff run signoff/wue_ingress.toml --out build/signoff/wue_ingress_4
  -j 4 --record``, with build/wue_ingress linked to the trial's folder and
  the pending row for the clocks check taken out::

    OPEN  electrical   7 of 13
            fail slew/func/SS: 17 pins over; worst _100600_/A2 0.3278 ns (at most 0.16), _125171_/A2 0.3113 ns
            fail slew/func/TT: 16 pins over; worst _100600_/A2 0.3064 ns
            fail slew/func/FF: 16 pins over; worst _100600_/A2 0.2957 ns, place39491/A 0.2799 ns
            (the same three lines for shift mode)
    FAIL  clocks       8 of 10
            fail slew/func/TT: 84.585 ps (at most 60), linger[0]$_SDFFE_PP0P_/CLK; 4 of 9633 pins over
            fail slew/shift/TT: 84.585 ps (at most 60), linger[0]$_SDFFE_PP0P_/CLK; 4 of 9633 pins over
    SIGNOFF FAIL wue_ingress (not signed off): 23 passed; failed: clocks; open: size, electrical

  Setup +3.0 ps, hold +7.4 ps, 3.387 mW, cell area 12,967 um2. The
  clocks check's port-register item (DR-9) passes: the one register 56.4
  ps early in runs/route_ingress_5.rst is within the bar. Slow pins at SS
  are 17 (34 before the ECO). The clock-pin slew item, which passed
  before the ECO (40.6 ps at TT), now fails on four registers.
  The ``--record`` line was written to runs/signoff.csv by the run and
  taken back: the trial's settings are not the committed ones, so the
  file keeps the ingress's row of runs/route_ingress_5.rst.

The clock-pin slew
  A probe of the trial's final database at TT: linger[0] to linger[2]
  read 87.2 to 87.4 ps at their clock pins, on clknet_4_15_0_clk_regs,
  a net of the tree's upper levels (a BUFx12 at (15.4, 177.1) um driving 7
  loads, the linger registers 70 um away at (40, 223) um). That wire read
  40.6 ps before the ECO. The two final SPEFs give the net the same seven
  connections, with 1.88 kOhm and 11.0 fF before the ECO and 3.90 kOhm
  and 13.8 fF after it: its pins did not change, so the ECO routed it
  again because one of its cells stands beside a changed one, or because
  the router's violation report named it, and the new wire is twice as
  resistive. The SPEF does not tell whether it left the clock layers (M4
  and M5) or its non-default rule. The stage takes no care that a net it
  routes again belongs to the clock tree, and its rounds judge data pins'
  slew only.

What follows
  - The rule for nets beside changed cells is to leave out the nets of
    the clock tree, and a tree net that the ECO must route again must
    keep the clock layers and its rule; the clock-pin slew at TT is to
    be judged in the ECO's rounds.
  - The slow wires need a repeater that the repair does not see: for a
    net that no size mends on its extracted wire, a buffer halfway along
    splits it into two nets routed afresh.
  - Until then the settings keep ``ECO_ROUTE_wue_ingress = 0`` and the
    ingress's figures stay those of runs/route_ingress_5.rst.
