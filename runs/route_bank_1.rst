Bank, first routed pass and sign-off run
========================================

The first pass of ``wue_bank`` from placement to GDS, on the RTL without
inferred clock gates (55,461 cells after synthesis): clock tree, global
routing with repair, detailed routing, fill, extraction and GDS, then one
full ``signoff run signoff/wue_bank.toml`` in both modes.

.. image:: wue_bank_final.png
   :width: 480

Lines from the stage logs::

    [INFO CTS-0010]  Clock net "g_macro\[0\].u_sram.clk" has 5778 sinks.
    [INFO RSZ-0032] Inserted 591 hold buffers.                  (tree stage, func mode)
    M2  350262  165060  47.12%  0 / 0 / 0                       (global route, no overflow)
    worst slack max -20.79                                      (after global-route repair)
    [INFO DRT-0199]   Number of violations = 13142.             (first detailed pass)
    [INFO DRT-0199]   Number of violations = 0.                 (after 24 passes, 68 minutes)
    worst slack max 23.80                                       (final, SS, extracted)

Lines from the sign-off run::

    FAIL  electrical   slew/func/SS: 256 pins over; worst g_macro[1].u_sram.u_macro/wmask_in[63] 1.797 ns
    FAIL  slack        hold/func/FF: -0.002177 ns, cfg_data_q[20]$_DFFE_PP_/QN to g_macro[1].u_sram.u_macro/wdata_in[20]; 3 of 11887 endpoints miss
    FAIL  clocks       slew/func/TT: 91.867 ps (at most 60), u_out_fifo.entry[9][2]$_DFFE_PP_/CLK; 68 of 5783 pins over
    FAIL  rtl          registers: 70 of 6053 registers' next states differ from the RTL
    ERROR record       runs/signoff.csv has no row for wue_bank
    SIGNOFF FAIL wue_bank (not signed off): 23 passed; failed: rtl, slack, clocks, electrical, record

The other 23 checks passed, among them routing, DRC, LVS, equivalence,
crossings, IR drop, power and the bench on the final netlist.

Causes and fixes
  Write masks: synthesis leaves one tie cell for every constant input, so
  one ``TIEHI`` drives the 256 write-mask pins of the four row memories.
  A first fix repaired the tie fanout and hold on the routed database with
  the routed cells locked (``repair_tie_fanout``, 255 hold buffers). Its
  detailed routing read 571,549 violations at 30% of the first pass, so it
  was stopped and that stage was dropped. The placement stage now gives
  every tied pin its own tie cell before legalization (256 ``TIEHI``
  added in a trial placement of the bank, WNS unchanged at -4.1 ps). Tried in the
  floorplan stage instead, the 258 new tie cells sat on the row memories'
  pins after global placement, 416 cells inside the memories' keep-outs
  against 302 allowed, so the floorplan check failed. The tree and
  global-route stages now repair hold with 15 ps of margin instead of 10.

  Register correspondence: synthesis removes 11 registers whose next state
  is a constant (the sign and lowest exponent bit of g*g, fixed bits of t/2
  and of the halved square), and every register fed by them differs. They
  are listed under ``[[retimed]]`` with that reason.

  Clock-pin slew: 68 register clock pins read up to 92 ps at TT, against
  60 ps, and the project's own check reads 120 ps at the row memories'
  clock pins, which hang on a leaf of the register tree. The tree is now
  built with leaf clusters of at most 12 sinks within 20 um. The row
  memories still need a buffer of their own on the leaf.

  Record: the figures of a passing run are recorded with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Clock tree
     - Global route
     - Final
   * - WNS at SS (ps)
     - -4.1
     - -45.4
     - -20.8
     - +23.8 (sign-off +23.8)
   * - worst hold (ps)
     - not timed
     - +8.2
     - +10.2
     - +19.7 at SS (sign-off -2.2 at FF)
   * - cell area (um2)
     - 8,897
     - 9,009
     - 9,018
     - 7,841 by sign-off, without fill and taps
   * - register clock latency at SS
     -
     - 333 to 382 ps
     -
     -

The die is 158.544 x 110.160 um (17,465 um2). Sign-off reads 16.6 mW
for the workload.

The project's own checks on this database (``make check-own``)::

    check_scan: PASS wue_bank scan shift, 4 chains, database checks and simulation passed (278 s)
    check_slvt: PASS wue_bank, SLVT 1.4% of 59895 standard cells (858), limit 35%
    check_hold_area: PASS wue_bank, 610 hold buffers of 44.5 um2, 0.57% of 7840.9 um2 standard-cell area, limit 10%
    check_clock_slew: FAIL wue_bank TT func, worst 120.0 ps at g_macro[1].u_sram.u_macro/rclk, 80 of 6489 clock pins over 60 ps
    check_layers: PASS wue_bank, 0 of 60279 signal wires above M5
