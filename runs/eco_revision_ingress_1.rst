ECO revision of the ingress, first build (stopped)
==================================================

The ingress's ECO revision, started by ``make finish views LEVEL=wue_ingress
REVISION=eco THREADS=14`` on the base revision's final database of
runs/route_ingress_6.rst, with the flow of commit 44436ff, alone on the
machine. The revision holds the ingress to 10 ps of hold uncertainty and a
120 ps transition limit; the buffering ECO's rounds repair to 110 ps and
check at 115 ps.

The start of the revision (fill removed) and round 1's repair ran to their
end; round 1's detailed routing was stopped after 16 passes, so the run
wrote no database, no layout picture and no sign-off result.

Round 1's repair, from its log (the next build writes the same file, so
the figures here were read before it started)::

    eco_route: round 1 from 6_3_eco.odb, slew limit 110 ps
    eco_route: 557 drivers resized on their extracted wires
    eco_route: 155 slow nets split
    eco_route: 4541 nets of cells beside changed ones to route again
    eco_route: 894 nets over the limit on their extracted wires, 1 more to route again
    eco_route: 526 cells added, 5799 nets to route, 5271 wires removed

Of the 557 resized drivers, 265 read over 120 ps before the change, 109
between 115 and 120 ps and 183 between 110 and 115 ps. 69 slow drivers
were left to ``repair_design`` (50 of them over 120 ps): no size mended
them, or they are not buffers or inverters.

In the base revision's round 1 (runs/route_ingress_6.rst) the same stage
routed 295 nets again, 220 of them neighbours.

Detailed routing at 14 threads, violations after each pass:

.. list-table::
   :header-rows: 1

   * - Passes
     - Violations
   * - 0 to 4
     - 49,353, 13,669, 10,957, 6,095, 4,721
   * - 5 to 9
     - 3,484, 2,873, 2,397, 2,117, 1,978
   * - 10 to 15
     - 1,435, 1,240, 1,043, 922, 829, 689

The passes from the tenth on took 12 to 19 minutes each, with the 14
threads busy for less than twice the elapsed time: a few routing tiles
held each pass up. Peak memory was 40.7 GB. At about 10% fewer violations
a pass, the round would not have ended within the session, so it was
stopped at 2 h 40 min of routing.

Where the violations lie: the router's report after its ninth pass (the
only one it writes before the end, ``-drc_report_iter_step 8``) holds
2,117 violations, 2,073 of them within x 40 to 80 um and y 100 to 160 um
of the 100 x 227 um die (850 end-of-line keep-out, 620 shorts, 249
spacing, 204 end-of-line spacing, 157 cut spacing). That area lies just
south of the crowded area that placement holds to 45% (x 40 to 80 um,
y 150 to 205 um).

A probe of the starting database (6_3_eco.odb, read in OpenROAD) binned the
standard cells by 20 um squares and matched the report's nets to the
resized drivers:

- Cell density in the four squares of the area is 66%, 57%, 49% and 46%
  (mean of the die 54%); the crowded area's squares hold 28 to 32%.
- 155 of the 557 resized drivers lie in those four squares.
- Of the 823 nets that the ninth pass's violations name, 114 are nets of a
  resized driver, 22 are new nets of the round, and 687 are neither: nets
  of unchanged cells routed again, as neighbours or as nets over the
  limit, or moved by the router.

What was changed: the neighbour rule (the nets of unchanged cells within
0.3 um of a changed cell in its row are routed again) became the setting
``ECO_NEIGHBOUR_REACH``, 0.3 um as before for every level, and 0 for the
ingress's ECO revision. The rule was added for a router stop on a pin
without an access point (DRT-1231, runs record route_ingress_5); the
stage also answers that stop by removing the pin's net's wire and starting
the router again, which the base revision's round 1 needed once even with
the rule. The change is stamped by value: every level's buffering rounds
read the changed script, so a later build runs them again.

What was not done: no routing of round 1 without neighbours is in this
record; it is the next build (runs record eco_revision_ingress_2).
