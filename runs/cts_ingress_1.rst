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
