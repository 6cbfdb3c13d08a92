Top, clock tree on the partitions' new views
=============================================

The top from synthesis through its clock tree, on the bank's routed views
and the ingress's views from its clock tree stage, with the flow that
infers no clock gates. The die grew with the partitions to 444.096 x
298.080 um (132,378 um2, aspect 1.490). Channels stay at 6.048 and
6.48 um.

.. image:: wue_top_place_2.png
   :width: 480

Lines from the logs::

    summary wue_top: cells 13676 flops 2532 clock_gates 0 slvt_pct 0.0
    floorplan: die 444.096 x 298.080 um, core 439.776 x 293.760 um
    worst slack max -205.86                            (placement)
    worst slack max -392.65                            (clock tree, before global routing)
    [INFO RSZ-0032] Inserted 327 hold buffers.
    ^ delaybuf_0_clk/Y ... ^ delaybuf_11_clk/Y        (12 buffers ahead of the top's own registers)
    -460.54 1054.46   library setup time               (u_ingress/grad_valid)

Cause
  The worst path runs from ``grad_valid`` into the ingress, whose view
  asks for 461 ps of setup at that pin: inside the ingress, ``grad_valid``
  reaches the root gate's enable, which its own tree clocks early, and the
  ingress had no setup repair after placement (runs/cts_ingress_1.rst).
  The tree builder also put 12 delay buffers ahead of the top's own
  registers to match the insertion delay that the ingress view states,
  which moves the mean arrival that the port budgets count from.

What follows
  The ingress's wake terms move to registers on the free-running clock,
  and the top is built again on its routed views. Global routing of this
  run was still repairing when the record was written, and no detailed
  routing, GDS or sign-off run of the top exists.
