ECO revision of the bank, second build
======================================

The bank's ECO revision with the flow of commit 40de834, whose start swaps
the driver of every edge over 110 ps on the base revision's extracted wires
to its SLVT twin before the buffering rounds (doc/flow.rst, ECO revision).
Built by ``make finish views LEVEL=wue_bank REVISION=eco THREADS=14`` on
the base revision's final database of runs/route_bank_6.rst, alone on the
machine, then ``signoff run signoff/wue_bank_eco.toml --out
build/signoff/wue_bank_eco_2 -j 6 --record``. It replaces the database of
runs/eco_revision_bank_1.rst.

.. image:: wue_bank_eco_final_2.png
   :width: 480

The start, from its log::

    eco_start: 62531 instances of 6_final.odb without fill
    eco_start: 107 nets over 110 ps before the swaps
    eco_start: pass 1 swapped 104 drivers to SLVT
    eco_start: 27 nets over 110 ps after 104 swaps

.. list-table::
   :header-rows: 1

   * - Round
     - Repair
     - Routing
   * - 1
     - 12 drivers resized on their extracted wires, 13 slow nets split,
       10 buffers in 6 nets by ``repair_design``, 2 hold buffers; 25 cells
       added, 200 nets routed again (174 of them neighbours' nets)
     - 628, 50, 40, 3, 0 violations (peak 23.5 GB at 14 threads)
   * - 2, 3, 4
     - 0 pins over 115 ps on the round before's extraction, no change
     -

The first build needed two routed rounds, 121 and 2 cells added and 861
nets routed again in round 1.

Sign-off::

    PASS  frozen       6 of 6 items passed, 178 s
    PASS  electrical   13 of 13 items passed, 228 s
    PASS  slack        36 of 36 items passed, 231 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS wue_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision (runs/route_bank_6.rst)
     - ECO revision, first build
     - ECO revision, this build
   * - setup at SS
     - +14.0 ps
     - +12.9 ps
     - +12.4 ps
   * - hold
     - +8.3 ps
     - +7.7 ps
     - +8.2 ps
   * - power
     - 16.754 mW
     - 16.757 mW
     - 16.759 mW
   * - cell area
     - 7,921.8 um2
     - 7,933.3 um2
     - 7,924.8 um2
   * - instances moved (``moved_pct``)
     -
     - 0.0230% (14 of 60,812)
     - 0.0049% (3 of 60,812)
   * - cells added, resized, swapped
     -
     - 123, 51, 0
     - 25, 12, 104

Own checks (``make check-own LEVEL=wue_bank REVISION=eco``): scan through
4 chains, SLVT 1.6% (993 of 60,714 cells), 893 hold buffers of 65.1 um2
(0.82%), clock pins within 60.0 ps at TT, no signal wire above M5: all five
pass. The check against the RTL (rtl) rests 100 of 18,538 compare points,
in the squarer's result bits, on 20,000 random cycles, as before.

Start rerun on the flow of ``9ec13ca``
--------------------------------------

Commit ``9ec13ca`` added the setting ``ECO_START_CLEAR_BOX`` to the
revision's start script, unset at the bank, so the start's stamp changed.
``make build/wue_bank_eco/6_3_eco.odb LEVEL=wue_bank REVISION=eco`` ran the
start again on the same base database: 107 nets over 110 ps, 104 swaps in
the first pass and none in the second, 27 nets left, as above. The new
``6_3_eco.odb`` has the SHA-256 of the one this record's rounds were built
on (``30a0957d...``), and so has the swap list (``fe6c7376...``). The
rounds' stamps hash that database, so ``make finish views LEVEL=wue_bank
REVISION=eco`` then ran nothing: the figures and the sign-off run above
stand for the flow of this checkout.
