Bank, first placement
=====================

The first placement of ``wue_bank`` at 52% starting utilization, from the
first full synthesis (LVT and RVT, no SLVT), with scan flops, inferred clock
gates, ideal clocks, 5% derates and 33 ps of setup uncertainty at SS.

.. image:: wue_bank_place.png
   :width: 480

The four row macros stand in two columns along the west and east edges, the
west pair mirrored so that every pin edge faces the logic. The ``disp_``
pins enter between the two west macros and all other pins lie on the north
edge.

Lines from the placement log::

    Design area 7734 um^2 55% utilization.
    worst slack max -272.08
    tns max -59506.41
    Startpoint: u_adam.u_beta1_m.result[1]$_SDFFCE_PP0P_
    Endpoint: u_adam.u_m1.stage1_sum[27]$_DFFE_PP_

Cause
  The worst paths all end in the first stage of an FP32 adder
  (``u_m1``, ``u_v1``, ``u_w1``) or the Newton step's adder. The adder's
  first stage holds the exponent difference, the alignment shift and the
  24-bit add, about 1,070 ps of logic at SS against 790 ps in its second
  stage, so the two stages are unbalanced.

Fix that followed
  Rebalance the adder's stages, and let timing repair use SLVT cells up to
  the limit of 35% of the cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
   * - synthesized cells
     - 45,176 (5,791 flops)
   * - die
     - 148.176 x 101.520 um
   * - utilization, floorplan then placed
     - 52.0% then 55.3%
   * - WNS, TNS at SS
     - -272 ps, -59.5 ns
   * - runtime, 4 threads
     - 6 minutes

Global routing, the clock tree and hold were not run.
