Top: the buffering ECO in rounds, each judged on extracted wires
===============================================================

The sign-off run of runs/route_top_6.rst failed only electrical: 9 pins
over 160 ps, all behind buffers that the buffering ECO stage had added
while their new nets had no parasitics. The stage now runs in rounds
(``ECO_ROUTE_ROUNDS``, ``flow/eco_route.tcl`` and ``flow/eco_extract.tcl``);
each round after the first reads the extraction of the round before it
and repairs only pins over ``ECO_SLEW_CHECK`` (155 ps). Same top database
as runs/route_top_6.rst up to the swap ECO.

.. image:: wue_top_final_7.png
   :width: 480

Rounds
  Round 1 is the stage's run of runs/route_top_6.rst (commit d7eb69d,
  whose first round the rounds' script keeps as it was); its database
  and log were taken as the first round's, and make was told to keep
  them (``-o``). Rounds 2 and 3 ran with commit 6be91eb at 8 threads,
  round 4 with commit 6f726bd, which resizes slow drivers on their
  extracted wires before the repair buffers::

    eco_extract: round 1, 9 pins over 155 ps at SS
    round 2:  [INFO RSZ-0034] Found 6 slew violations.
              [INFO RSZ-0039] Resized 2 instances.
              [INFO RSZ-0038] Inserted 10 buffers in 6 nets.
              eco_route: 10 cells added, 18 nets to route, 8 wires removed
              eco_route: wires of 18619 unchanged nets attached again
              router: 36, 36, 36, 1, 1, 0 violations; 39 min 35 s, 14.1 GB peak
    eco_extract: round 2, 2 pins over 155 ps at SS
              wire9769/A  206.77 ps (a buffer of round 2), wire9750/Y 173.47 ps
    round 3:  [INFO RSZ-0034] Found 1 slew violations.
              [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
              eco_route: 1 cells added, 2 nets to route, 1 wires removed
              router: 40, 40, 40, 2, 2, 0 violations; 31 min 29 s, 13.7 GB peak
    eco_extract: round 3, 0 pins over 155 ps at SS
    round 4:  eco_route: 0 drivers resized on their extracted wires
              eco_route: round 4 changed no net, wue_top written

  The flow's extraction read the same figures as the sign-off run of
  runs/route_top_6.rst on the same wires (wire9469/A 239.67 ps against
  its 0.2397 ns). Each round's repair made new nets that it judged with
  no wire, 24 nets' worth in the first, 6 in the second and 1 in the
  third; the fourth round's resizing, which would judge each size on the
  net's own extracted wire, had nothing left to do, so it is not yet seen
  to work on this database.

Finish (SS, functional mode, the flow's extraction)::

    Design area 95228 um^2 76% utilization.
    worst slack max 52.73
    worst slack min 28.58
    tns max 0.00
    gds: PASS .../wue_top/6_final.gds, 253 cells
