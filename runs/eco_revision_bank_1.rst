ECO revision of the bank
========================

The bank's ECO revision, built by ``make finish views LEVEL=wue_bank
REVISION=eco THREADS=14`` on the base revision's final database of
runs/route_bank_6.rst, with the flow of commit 8d9528d, then ``signoff run
signoff/wue_bank_eco.toml --record`` at ``-j 6``. The revision holds the
bank to 10 ps of hold uncertainty and a 120 ps transition limit.

.. image:: wue_bank_eco_final_1.png
   :width: 480

On the base revision's extracted wires, 307 pins read over 120 ps at SS
with the test controls freed, the worst 149.0 ps::

    _101835_/A1                           120.00  149.00  -29.00 (VIOLATED)
    place13797/A                          120.00  148.04  -28.04 (VIOLATED)

Hold met the new 10 ps uncertainty almost everywhere: the functional
repair at FF found 2 endpoints under the 6 ps margin.

.. list-table::
   :header-rows: 1

   * - Round
     - Repair
     - Routing
   * - 1
     - 47 drivers resized on their extracted wires, 21 slow nets split,
       98 buffers in 52 nets and 4 sizes by ``repair_design`` to 110 ps,
       2 hold buffers; 121 cells added, 861 nets routed again
     - 2,331, 140, 94, 0 violations (8 min, peak 23.3 GB at 14 threads)
   * - 2
     - 8 pins over 115 ps on the round's extraction, 2 buffers in 1 net
     - 65, 18, 18, 0 violations
   * - 3, 4
     - 0 pins over 115 ps, no change
     -

The stage took 31 minutes. Two earlier starts of round 1, at 3 threads
beside the ingress's detailed routing, were ended by the kernel's
out-of-memory killer at 13 and 19 GB; the bank's router needs about
23 GB, so no level's router now runs beside another.

Sign-off
  The first run failed on one item alone: ``frozen.except`` named the fill
  cells, and the check does not count fill as a change, so an exception
  that matches nothing failed (``fail listed: 1 frozen.except names that
  match no change: FILLER_*``). The exception was removed from all three
  ECO revision configurations and the run repeated with ``--record``.

  ::

    PASS  frozen       6 of 6 items passed, 187 s
    PASS  slack        36 of 36 items passed, 154 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS wue_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision (runs/route_bank_6.rst)
     - ECO revision
   * - hold uncertainty, transition limit
     - 5 ps, 160 ps
     - 10 ps, 120 ps
   * - setup at SS
     - +14.0 ps
     - +12.9 ps
   * - hold
     - +8.3 ps
     - +7.7 ps
   * - power
     - 16.754 mW
     - 16.757 mW
   * - cell area
     - 7,921.8 um2
     - 7,933.3 um2
   * - cells added, resized, moved
     -
     - 123, 51, 14 of 60,812 (0.023%)
   * - nets routed again
     -
     - 789
   * - frozen ports, logic, clock tree, pins, pin order, outline
     -
     - 0 changes each
   * - hold buffers (``make check-hold-area``)
     - 891, 65.0 um2, 0.82%
     - 893, 65.1 um2, 0.82%

Own checks (``make check-own LEVEL=wue_bank REVISION=eco``): scan through
4 chains, SLVT 1.5%, hold buffers 0.82%, clock pins within 60.0 ps at TT,
no signal wire above M5: all five pass. The equivalence check with the
synthesized netlist (equiv) passes as a proof; the check against the RTL
(rtl) rests 100 of 18,538 compare points, in the squarer's result bits,
on 20,000 random cycles, as in the base revision's run.
