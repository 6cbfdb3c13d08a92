Buffering ECO: why the ingress was routed again from the start
==============================================================

The buffering and hold ECO stage (``flow/eco_route.tcl``) routed the
ingress as if from the start in both of its runs (runs/eco_route_1.rst),
while the router alone kept the wires of the unchanged ECO database. These
probes looked for the edit that set it off. OpenROAD 26Q2, the ingress's
ECO database of runs/route_ingress_3.rst.

Probes, each stopped in the router's first pass
  The router's counts at 10% and 20% of its first pass read 0 in every
  run, the full routing among them; only the count at 30% tells them
  apart::

    database                                              guides     at 30%
    ECO database unchanged, router alone                  1,088,868      14
    full routing from global routes                       1,088,868  11,439
    the stage's edits, written, router in a new session   1,087,146  10,398

  So the reroute follows from the database that the stage writes, not from
  the session it runs in. A dump of every cell (master, place, orientation,
  status) and every net (wire or none, guide count, rule) of the unchanged
  and the edited database differed in the 95 new cells, 4 resized ones,
  and 4,834 nets that had lost their wires, where the stage had removed
  97. Counting the nets with a wire after each step of the stage::

    exp: start wires 99830
    exp: after_repair_design wires 99830
    exp: after_hold wires 99830
    exp: after_dpl wires 99830
    eco_route: 95 cells added, 194 nets to route, 97 wires removed
    exp: after_grt wires 94996

Diagnosis
  Ending incremental global routing (``global_route -end_incremental``)
  destroys the wire of every net that it routes again, and it routes
  again every net that the repairs touched, whether its pins changed or
  not: 4,737 unchanged nets lost their wires, and the detailed router
  routed them from their guides. On the bank the repair touched one net.

First fix, dropped
  Detaching the unchanged nets' wires just before ending incremental
  global routing: the global router counts a detach as a change, took
  every net of the partition as changed and was still in its maze
  routing after 15 minutes (a stack taken with gdb showed
  ``GlobalRouter::updateDirtyRoutes`` under ``endIncremental``). The run
  was stopped.

Fix
  Every wire is detached before ``global_route -start_incremental``, while
  the global router does not yet watch the database, and attached again
  after the incremental global routing has ended; the wires of the nets to
  be routed again are destroyed. On the ingress::

    eco_route: 95 cells added, 194 nets to route, 97 wires removed
    eco_route: wires of 99733 unchanged nets attached again
    eco_route: guides of 0 unchanged nets restored

  The global router then moved no unchanged net's guides either (4,215
  before).

The ingress with its wires kept, at 8 threads
  The stage of commit d7eb69d on the same database (detailed routing
  alone on the machine for its first passes, beside the top's ECO stage
  later)::

    eco_route: 95 cells added, 194 nets to route, 97 wires removed
    eco_route: wires of 99733 unchanged nets attached again
    eco_route: guides of 0 unchanged nets restored
    [INFO DRT-0157] Number of guides:     1084794
    Completing 20% with 0 violations.
    Completing 30% with 3411 violations.

    pass        0       1      2      3      4      5      6      7      8
    violations  11,130  6,965  6,324  4,609  3,677  3,069  2,774  2,502  2,278
    minutes     21.6    20.1   4.9    14.9   12.1   11.7   11.0   10.8   15.2
    peak memory 36.7 GB

  The full routing of the ingress had 51,875 after its first pass and
  fell below 2,000 in its fifth. Here the count fell by 9 to 20% a pass
  from the fifth on. The router's report after the ninth pass
  (``6_4_eco_route_drc.rpt-8.rpt``) holds 2,278 markers: 874 end-of-line
  keep-out, 711 shorts, 289 metal spacing, 207 end-of-line spacing, 151
  cut spacing; 714 on M2, 779 on M3, 472 on M4. Counted in 20 um squares,
  2,129 of them (93%) lie in the 40 x 40 um from (40, 160) to (80, 200) um,
  among the repair's 93 slew buffers (x from 28 to 77 um, y from 113 to
  216 um), and the nets named most often are the new buffers'
  (``net41226`` 57 times, ``net41278`` 48). The run was stopped there, at
  2 h 21 min, to leave the machine to the top's sign-off run.

  Diagnosis: the wires are kept now, and what is left is local crowding:
  93 buffers set into the partition's most crowded quarter, where the
  legalizer found room between locked cells whose pins the kept wires
  already reach. The ingress skips the stage again
  (``ECO_ROUTE_wue_ingress = 0``) and its final database stays that of the
  swap ECO, with its 412 slow pins.

What follows
  Either spread the slow nets' buffers before they go in (a wider
  legalization window, or the repair at global routing with a slew margin
  so that the buffers are placed with the rest, followed by a full
  detailed routing), or give this stage more passes alone on the machine.
  Neither was run.
