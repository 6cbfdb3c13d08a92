Buffering ECO on the ingress of route_ingress_5, a trial
========================================================

The ingress's swap ECO database of runs/route_ingress_5.rst, copied to a
build folder of its own, taken through the buffering and hold ECO with
incremental routing (``make finish views ECO_ROUTE_wue_ingress=1`` on the
command line, ``-o`` on the swap ECO's database, 8 threads). The settings
keep ``ECO_ROUTE_wue_ingress = 0``; this run is a trial of the stage on
the ingress, where runs/eco_route_2.rst had stopped it for the router's
violations around 93 new slew buffers. The stage now also delays the early
registers of every port cone (``PORT_REGISTER_WINDOW``, 40 ps, on the
extracted wires).

Round 1 (eco_route.tcl of commit 223051d, then 345a860)
  The first start stopped in the router's first pass::

    [ERROR DRT-1231] Pin g_channel\[1\].u_channel.store\[130\]$_DFFE_PP_/SE does not have access point

  on a net that the round had not touched. A second start, with the nets
  of every unchanged cell beside a new, moved or resized one routed again
  (190 nets), stopped on the same pin. The stage now catches DRT-1231,
  removes the wire of that pin's net and starts the router again in the
  same session (commit 345a860); the third start went through::

    eco_route: 16 drivers resized on their extracted wires
    eco_route: port registers, round 1: 329, 331.4 to 413.3 ps against a mean of 393.9 ps, 14 early and 0 late by more than 40 ps
    eco_route: port registers, round 3: 329, 354.1 to 413.3 ps against a mean of 394.0 ps, 0 early and 0 late by more than 40 ps
    eco_route: 20 buffers in front of port registers' clock pins
    worst slack max 6.43   worst slack min 6.51                    (after repair, functional mode)
    eco_route: 23 cells added, 234 nets to route, 209 wires removed
    eco_route: wire of net40654 removed for g_channel\[1\].u_channel.store\[130\]$_DFFE_PP_/SE (DRT-1231)
    violations after each pass: 2,588  452  312  126  81  69  69  12  12  0
    [INFO DRT-0267] cpu time = 03:27:33, elapsed time = 00:36:32, memory = 33175.98 (MB), peak = 36769.66 (MB)
    eco_extract: round 1, 36 pins over 155 ps at SS

  The router started again from its first pass over far more than the
  234 nets (2,588 violations after it), and still ended clean in ten
  passes. A probe of the round's database with its extraction at SS in
  functional mode read all 329 port registers within 38.9 ps of the mean
  (u_link.input_data[12] the earliest, 354.9 against 393.8 ps), setup
  +4.6 ps.

  The slow pins did not move: repair_design found 12 slew violations on
  its own estimate of the wires, resized 3 cells and added 2 buffers,
  while the extraction read 36 pins over 155 ps, among them the same
  pins as before the round (``_100600_/A2`` 332.5 ps). The repair does
  not time a net on its routed wire, and the router had led these wires
  round the crowded area.

Round 2 (eco_route.tcl of this record's commit)
  The nets over the limit on their extracted wires are now routed again
  too, so that the router can find a shorter wire::

    eco_route: 2 drivers resized on their extracted wires
    eco_route: port registers, round 1: 329, 354.9 to 413.1 ps against a mean of 393.8 ps, 0 early and 0 late by more than 40 ps
    eco_route: 13 nets over the limit on their extracted wires, 10 more to route again
    eco_route: 7 cells added, 82 nets to route, 73 wires removed
    violations after the first pass: 942

  The round had not ended when this record was written; rounds 3 and 4,
  finish, views and a sign-off run follow.
