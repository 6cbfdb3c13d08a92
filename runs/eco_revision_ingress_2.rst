ECO revision of the ingress, second build (routing, not ended)
===============================================================

The same build as runs/eco_revision_ingress_1.rst, with the flow of commit
e7d1213: the ingress's ECO revision routes no neighbour's net again
(``ECO_NEIGHBOUR_REACH`` = 0). Started by ``make finish views
LEVEL=wue_ingress REVISION=eco THREADS=14``, alone on the machine; the
revision's start was kept, so round 1 ran again from its repair.

Round 1's repair is that of the first build (557 drivers resized, 155 slow
nets split, 526 cells added); what it routes again is smaller::

    eco_route: 0 nets of cells beside changed ones to route again
    eco_route: 894 nets over the limit on their extracted wires, 290 more to route again
    eco_route: 526 cells added, 2078 nets to route, 1550 wires removed

Detailed routing at 14 threads, violations after each pass, against the
first build's:

.. list-table::
   :header-rows: 1

   * - Passes
     - This build (2,078 nets)
     - First build (5,799 nets)
   * - 0 to 4
     - 30,213, 9,354, 7,662, 4,880, 3,722
     - 49,353, 13,669, 10,957, 6,095, 4,721
   * - 5 to 9
     - 3,080, 2,779, 2,279, 1,972, 1,844
     - 3,484, 2,873, 2,397, 2,117, 1,978
   * - 10 to 13
     - 1,585, 1,288, 958, 903
     - 1,435, 1,240, 1,043, 922

Peak memory 39.0 GB; the later passes took about 10 minutes each (12 to
19 in the first build).

Leaving the neighbours out cut the nets to route by 64% but not the
router's trouble: after the ninth pass 1,824 of the 1,972 violations lie
in the same area, x 40 to 80 um and y 100 to 160 um (765 end-of-line
keep-out, 623 shorts, 241 spacing). So the neighbours are not the cause;
what the area takes is the round's own repair: 155 of the resized
drivers, 52 of the 155 split buffers (their split points, read from the
log, lie between x 10.9 and 95.6 um and y 45.5 and 215.6 um, 67 of them
in the crowded area to the north) and the slow nets routed again through
it.

State at this record: round 1's routing was still running, with no
database, layout picture or sign-off result. The build folder keeps each
round's database once the round ends, so a later build goes on from
there.
