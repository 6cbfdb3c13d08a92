Bank rebuilt in an empty build folder on a new machine
======================================================

``wue_bank`` built from synthesis to GDS and views by ``make finish views
LEVEL=wue_bank THREADS=6`` in an empty build folder, with the flow of
commit 5d33f4e (the stages are those of commit a580c17), then ``signoff
run signoff/wue_bank.toml --record`` at ``-j 2``. The routed database is
the start of the bank's ECO revision.

The run repeated runs/route_bank_5.rst to the figure, at 6 threads where
that run had 8. The layout picture is byte for byte the one of that run
(wue_bank_final_5.png), and ``--record`` left runs/signoff.csv unchanged.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - placement
     - setup -4.12 ps, TNS -25.85 ps
   * - global routing, after repair
     - setup -22.80 ps, hold +15.02 ps
   * - detailed routing
     - 1 violation (35 min, peak 17.1 GB)
   * - buffering ECO
     - round 1: 1 violation left; round 2: 56 nets beside it routed again,
       0 violations; rounds 3 and 4 changed no net
   * - finish, SS
     - setup +15.42 ps, hold +33.71 ps, 9,099 um2 of cells

Sign-off::

    PASS  slack        36 of 36 items passed, 957 s
    PASS  clocks       10 of 10 items passed, 1574 s
    PASS  routing      6 of 6 items passed, 1804 s
    SIGNOFF PASS wue_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +14.0 ps, hold +8.3 ps, 16.754 mW, 17,465 um2 die.
