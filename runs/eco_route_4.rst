Ingress through the buffering ECO with slow nets split
======================================================

``wue_ingress`` from its swap ECO database through the buffering and hold
ECO with incremental routing, four rounds, finish, views and a full
``signoff run`` with ``--record``, in the ingress's own build folder
(``make finish ECO_ROUTE_wue_ingress=1 THREADS=14``; the settings have
said ``ECO_ROUTE_wue_ingress = 1`` since commit a580c17). The stage's
script is that of commit ca842af, which adds three steps to the trial of
runs/eco_route_3.rst:

- a slow net that no driver size mends, with a load at least 30 um from
  its driver, gets a BUFx4f halfway between the driver and its far loads;
- clock nets are never routed again as a neighbour's or a slow net's;
- each violation left by the router in the round before is routed again
  with every signal net whose guides come within 2 um of it.

The tree stage ran again first, since its script had moved the
port-register step into flow/port_registers.tcl. It wrote a database
identical to the one before (150 port-register buffers, latency 187.0 to
442.7 ps, setup -16.57 ps), so make took the global and detailed routing
and the swap ECO of runs/route_ingress_5.rst as they were.

.. image:: wue_ingress_final_5.png
   :width: 240

Round 1
  The figures below were read from the round's log while it ran. The log
  itself was overwritten when a later make, started by mistake, began the
  round again and was stopped; the round's database, extraction and
  violation report were kept. That make had started because the round's
  input stamp lacked the setting ``ECO_DRC_REACH``, which was added to
  the stamp after the round began; the step that reads it had found no
  violation to route round. The stamps of rounds 1 to 4 were written
  again by hand with that line, and the databases left as they were::

    eco_route: 16 drivers resized on their extracted wires
    eco_route: net31648 split at (72.0, 145.9) um, 1 of 1 loads up to 67.8 um from the driver behind eco_split_1_2
    eco_route: 13 slow nets split
    eco_route: port registers, round 3: 329, 354.1 to 413.3 ps against a mean of 394.0 ps, 0 early and 0 late by more than 40 ps
    eco_route: 20 buffers in front of port registers' clock pins
    eco_route: 220 nets of cells beside changed ones to route again
    eco_route: 34 cells added, 295 nets to route, 259 wires removed
    eco_route: wire of net40654 removed for g_channel\[1\].u_channel.store\[130\]$_DFFE_PP_/SE (DRT-1231)
    violations: 1,398 at 30% of the first pass; 89, 59, 38, 30 after later passes; 1 from pass 27 to 42; 0 after the 43rd
    router: 1 h 6 min, peak 39.4 GB at 14 threads
    eco_extract: round 1, 13 pins over 155 ps at SS

  Twelve slow nets took a buffer halfway, among them the trial's
  net31648; net39493 took a second one, since the new net of its far
  loads read slow again. Two new nets read slow with their loads within
  21 um and were left. The one violation that lasted from pass 27 was a
  metal spacing between ``_027329_`` and VSS on M3 at (59.35, 138.22) um,
  where ``eco_split_1_11`` had been put at (59.4, 138.0) um; the router
  cleared it in its 43rd pass, which alone took 16 min. The 13 pins left
  over 155 ps read 156.0 to 173.0 ps.

Round 2::

    eco_route: place38028 BUFx6f_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_SL, 165.3 -> 154.5 ps
    eco_route: net35161 split at (69.6, 136.1) um, 9 of 12 loads up to 61.5 um from the driver behind eco_split_2_0
    eco_route: 2 slow nets split
    worst slack max 6.54   worst slack min 6.08                    (after repair, functional mode)
    eco_route: 8 cells added, 56 nets to route, 46 wires removed
    violations after each pass: 457  162  119  57  47  47  2  2  0
    [INFO DRT-0267] cpu time = 03:45:00, elapsed time = 00:27:00, memory = 37302.01 (MB), peak = 41630.82 (MB)
    eco_extract: round 2, 0 pins over 155 ps at SS

Rounds 3 and 4 found no pin over 155 ps, no early port register and no
violation, and wrote their databases unchanged.

Finish (SS, the flow's extraction)::

    worst slack max 2.25   worst slack min 21.51   tns max 0.00
    gds: PASS build/wue_ingress/6_final.gds, 219 cells

  The views were written again from this database, one corner a session.

Own checks (``make check-own``)::

    check_scan: PASS wue_ingress scan shift, 4 chains, database checks and simulation passed (635 s)
    check_slvt: PASS wue_ingress, SLVT 4.8% of 100608 standard cells (4817), limit 35%
    check_hold_area: PASS wue_ingress, 1447 hold buffers of 105.5 um2, 0.81% of 12968.2 um2 standard-cell area, limit 10%
    check_clock_slew: FAIL wue_ingress TT func, worst 84.6 ps at linger[0]$_SDFFE_PP0P_/CLK, 6 of 11791 clock pins over 60 ps
    check_layers: PASS wue_ingress, 0 of 100752 signal wires above M5

Sign-off run
  ``signoff run signoff/wue_ingress.toml --out build/signoff/wue_ingress_5
  -j 4 --record``, with the pending row for the slow pins taken out and the
  row for the clocks check naming the clock-pin slew::

    OPEN  size         1 of 2     PASS  structure    6 of 6    PASS  design      14 of 14
    PASS  grid         7 of 7     PASS  crossings    2 of 2    PASS  equiv        5 of 5
    PASS  lvs          7 of 7     PASS  electrical  13 of 13   PASS  parasitics   3 of 3
    PASS  slack       30 of 30    PASS  corners     11 of 11   PASS  bench       15 of 15
    PASS  power        3 of 3     PASS  exceptions   3 of 3    OPEN  clocks       8 of 10
    PASS  constrained 19 of 19    PASS  sdc         22 of 22   PASS  coverage     3 of 3
    PASS  rtl          5 of 5     PASS  ir           2 of 2    PASS  routing      6 of 6
    PASS  gatesim     24 of 24    PASS  drc          3 of 3    PASS  mutants      2 of 2
    PASS  placement    4 of 4     PASS  lock         2 of 2
            fail slew/func/TT: 84.603 ps (at most 60), linger[0]$_SDFFE_PP0P_/CLK; 4 of 9633 pins over [open: ...]
            fail slew/shift/TT: 84.603 ps (at most 60), linger[0]$_SDFFE_PP0P_/CLK; 4 of 9633 pins over [open: ...]
    SIGNOFF OPEN wue_ingress (not signed off): 24 passed; open: size, clocks; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

  The electrical check passes in both modes at every corner: no pin over
  160 ps (34 at SS in runs/route_ingress_5.rst, 17 in the trial). The
  clocks check's port-register item (DR-9) passes. Its clock-pin slew
  items stay open on the four linger registers (the sign-off counts 9,633
  clock pins, ``make check-own`` 11,791 with the tree's buffer inputs).
  Setup +2.2 ps, hold +6.3 ps, 3.386 mW, cell area 12,968 um2, 719,472
  um of wire; runs/signoff.csv holds the ingress's row from this run. The
  run took 34 min at 4 jobs beside the bank's sign-off run.

Why the clock pins are slow
  The same four linger registers and the same 84.6 ps as in the trial of
  runs/eco_route_3.rst, though no clock net was routed again as a
  neighbour's this time. A probe of round 1's database: the round put
  ``clkbuf_port_register43502`` and ``clkbuf_port_register43503``, two
  of its 20 delay buffers for early port registers, on
  ``clknet_4_15_0_clk_regs``, the BUFx12 net of the tree's upper levels
  that also drives linger[0] to linger[3]. The net's pins changed, so it
  was routed again, and incremental global routing gave it 16 guides on
  M1, M2 and M3 only; its new wire has 84 segments on M2, 84 on M3, 44 on
  M4 and 8 on M5. The trial's SPEFs read 1.88 kOhm on this net before the
  ECO and 3.90 kOhm after it. The trial's diagnosis, a neighbour's
  reroute, was wrong: there too the pins had changed.

What follows
  - A clock net whose pins the ECO changes must keep a wire as good as
    its old one. Unchanged nets of the same tree level also run on M2
    and M3 (12 and 13 segments on ``clknet_4_14_0_clk_regs``), and the
    tree's non-default rules (``CTS_NDR_0``, ``CTS_NDR_1``) double the
    spacing but keep the width, so a rule would not lower the wire's
    resistance. The next step: the clock tree stage delays every port
    cone register (``cone`` instead of ``worst``) before routing, and the
    ECO hangs its delay buffers off leaf nets only, reporting any early
    register it leaves. The clock-pin slew at TT is to be judged in the
    ECO's rounds.
  - The ingress's figures in the README and runs/signoff.csv are this
    run's.
