ECO revision of the ingress, third build (routing stopped)
==========================================================

The flow of commit 40de834: the revision's start (``flow/eco_start.tcl``)
swaps the driver of every edge over 110 ps on the base revision's extracted
wires to its SLVT twin before the buffering rounds. Started by ``make finish
views LEVEL=wue_ingress REVISION=eco THREADS=14``, alone on the machine
until its detailed routing; the build folder held the base revision of
runs/route_ingress_6.rst.

The start, from its log::

    eco_start: 103495 instances of 6_final.odb without fill
    eco_start: 894 nets over 110 ps before the swaps
    eco_start: pass 1 swapped 863 drivers to SLVT
    eco_start: pass 2 swapped 1 drivers to SLVT
    eco_start: 315 nets over 110 ps after 864 swaps

Round 1's repair, against the second build's (runs/eco_revision_ingress_2.rst):

.. list-table::
   :header-rows: 1

   * - Round 1
     - This build
     - Second build
   * - Drivers resized
     - 253
     - 557
   * - Slow nets split
     - 64
     - 155
   * - Cells added
     - 107
     - 526
   * - Nets routed again
     - 692
     - 2,078

Its flow-side timing after the repair, functional mode: setup +6.48 ps,
hold +6.01 ps at the 10 ps uncertainty.

Detailed routing at 14 threads, violations after each pass::

    0-5    15,457  4,320  3,674  2,238  1,712  1,214
    6-11      952    825    801    679    539    451
    12-17     353    330    261    265    252    331

The first passes took 2 to 4 minutes each, against 10 in the second build;
from the ninth on they grew to 6 to 12 minutes while the count stalled
between 250 and 330. Peak memory 38.7 GB. The run was stopped after pass
17, two hours after it started, with no database.

Where the violations stand: after the eighth pass 746 of 801 lay in x 40
to 80 um, y 120 to 140 um; after the sixteenth 249 of 252 lay in x 40 to 80
um, y 115 to 145 um (M2 114, M3 55, M4 50; end-of-line keep-out 109,
spacing 53, shorts 41). That is the south part of the area that stopped the
first two builds.

A probe of the round's input database (``6_3_eco.odb``, after the swaps)
counted 5,613 cells in x 40 to 80 um, y 115 to 145 um, 59.8% of the area,
and 60 of the 253 resized drivers there; their new sizes add 3.0 um2. The
cells hardly grow, so what fills the area is wire: the global router of the
round routes only the changed nets, counts the other nets' guides and not
their wires, and reported no overflow (the round wrote no congestion
report).

What follows (next build): the revision's rounds keep M2, M3 and M4 back
in that area during their global routing (``GRT_CROWDED_REGION`` and
``GRT_CROWDED_ROOM`` of the ingress's ECO revision in flow/settings.mk), so
that changed nets are led round it where their pins allow.
