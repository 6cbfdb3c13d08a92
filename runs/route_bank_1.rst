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
  A stage on the routed database (``flow/repair_routed.tcl``) now gives
  every tied pin its own tie cell and repairs hold with 10 ps of margin in
  both modes, with the routed cells locked so that only new cells move.

  Register correspondence: synthesis removes 11 registers whose next state
  is a constant (the sign and lowest exponent bit of g*g, fixed bits of t/2
  and of the halved square), and every register fed by them differs. They
  are listed under ``[[retimed]]`` with that reason.

  Clock-pin slew: 68 register clock pins read up to 92 ps at TT, against
  60 ps. The leaves of the tree take up to 20 sinks within 40 um. The tree
  must be rebuilt with smaller clusters, which reruns the level from the
  clock tree stage, so this run leaves it open.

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
for the workload. The scan shift simulation and the other own checks had
not run on this database when the record was written.
