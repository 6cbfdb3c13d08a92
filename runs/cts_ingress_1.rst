Ingress, first clock tree
=========================

The first clock tree of ``wue_ingress``, on its fourth placement
(runs/place_ingress_4.rst, WNS -86 ps at SS with ideal clocks). The root
gate's net has 9,158 sinks in one tree. The run was stopped in setup
repair, so no database was kept.

Lines from the log (``flow/cts.tcl``)::

    [INFO CTS-0010]  Clock net "g_channel\[0\].u_channel.clk" has 9158 sinks.
    0* | ... | -229.425 | -38109.3 | -160948.7 | 4667 | u_root_gate.u_icg/ENA

Cause
  With the tree built, the worst paths end at the root gate's enable,
  which is clocked ahead of the registers by the tree below it. The wake
  terms from ``grad_valid``, the link and the window reach it through
  several levels of logic in the cycle in which they arrive. Setup repair
  printed no second line of its table in 30 minutes on 4 threads.

Fix that followed
  The ingress gets hold repair only after placement (``SETUP_REPAIR`` in
  ``flow/settings.mk``), so that the full pass can reach routing. The
  second run on 8 threads ended the stage at WNS -224 ps, TNS -148 ns and
  a worst hold slack of +8.6 ps at SS and FF. The cure is in the RTL: the
  wake terms must come from registers on the free-running clock, as the
  returned credits already do.

Global routing of the second run
  Global routing of the ingress from that tree ran out of room: the router
  printed ``[INFO GRT-0101] Running extra iterations to remove overflow``
  and had reached extra iteration 30 of 50 after 40 minutes on 8 threads
  when it was stopped. The ingress at 61% utilization after placement does
  not route on M2 to M5 with a quarter of each layer (35% of M2) held back.
  No detailed routing was run.

Congestion on the second run's tree
  Global routing was run again on the second run's tree with three rounds
  of rip-up instead of 50 and with congestion allowed, to see where the
  overflow lies (same layers and adjustments as ``flow/global_route.tcl``,
  4 threads, 5 min 36 s)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              523436        337295           64.44%             6 /  1 / 3259
    M3              853632        583097           68.31%             1 /  6 / 3847
    M4              656422        283741           43.23%             7 /  1 / 4497
    M5              627455        245380           39.11%             1 /  5 / 2468
    Total          2660945       1449513           54.47%            15 / 13 / 14071

  Summed over 20 um squares of the 110 x 227 um partition, the overflow
  lies between x = 40 and 100 um and y = 140 and 220 um, the quarter next
  to the upper pair of dispatch pins, and no square south of y = 120 um
  holds more than 33. The placement was uniform (61% everywhere), so the
  placer had nothing to spread into the crowded quarter.

Fix that followed
  The ingress is now placed routability-driven (``PLACE_ROUTABILITY`` in
  ``flow/settings.mk``), from RTL that wakes the gate from registers.
