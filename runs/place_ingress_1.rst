Ingress, first placement
========================

The first placement of ``wue_ingress`` (``WINDOW_ENTRIES`` = 24) at 54%
starting utilization, on the same settings as the bank's first placement.

.. image:: wue_ingress_place.png
   :width: 240

Lines from the placement log::

    Design area 12413 um^2 63% utilization.
    worst slack max -743.60
    tns max -696944.38
    Startpoint: u_data.group_word[0][193]$_DFFE_PP_
    Endpoint: u_data.g_accumulate[0].u_add_accumulate.stage1_sum[26]$_DFFE_PP_

Cause
  The level holds 88,581 cells against an estimate of 21,000, and 5,266
  endpoints fail. The worst path reads a partial sum through the window's
  28-slot read multiplexer and then runs the whole first stage of an FP32
  adder in the same cycle (1,793 ps of arrival against 1,050 ps required).
  The window's one-cycle tag loop misses by about 475 ps at synthesis.
  Repair raised the utilization from 54% to 63%.

Fix that follows
  Register the partial-sum read ahead of the accumulate adder, with a
  forward of the sum in flight so that a hit in every beat still runs at
  full rate, and split the tag loop's rank computation from its match. The
  size calls for fewer read ports on the window's sums and shallower
  dispatch queues. Neither change has been made yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
   * - synthesized cells
     - 81,825 (9,167 flops)
   * - die
     - 101.088 x 209.520 um
   * - utilization, floorplan then placed
     - 53.8% then 63%
   * - WNS, TNS at SS
     - -744 ps, -697 ns
   * - runtime, 4 threads
     - 33 minutes (20 global placement, 13 repair)

Global routing, the clock tree and hold were not run.
