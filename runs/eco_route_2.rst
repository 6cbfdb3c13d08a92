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
