Ingress, adders and tag loop mapped apart
=========================================

The third placement of ``wue_ingress``, from the same RTL as the second.
Synthesis now maps each FP32 adder and the tag loop apart from the rest of
the level (``SYNTH_MAP_APART``) and flattens the level after mapping.

.. image:: wue_ingress_place_3.png
   :width: 240

Lines from the synthesis and placement logs::

    ABC: ... Gates =   2059 ... Delay =  1073.49 ps     (each of 11 adders)
    ABC: ... Gates =  19531 ... Delay =  1512.12 ps     (tag loop)
    ABC: ... Gates =  46072 ... Delay =   853.32 ps     (rest of the level)
    [INFO RSZ-0094] Found 1311 endpoints with setup violations.
    Design area 14378 um^2 63% utilization.
    worst slack max -381.71
    tns max -115331.48

Result
  The adders of the pair tree improved most. ``u_add_x`` and ``u_add_z``
  now meet the period, and ``u_add_y`` misses by 91 ps instead of 234 ps.
  The slot reads into ``g_accumulate`` and ``g_leave`` still miss by about
  380 ps, because the read multiplexer stays in the same cycle as the
  adder's first stage. The tag loop (-382 ps) is now the worst path. The
  level grew by 9,300 cells and 9% in cell area, since nothing is optimized
  across the boundaries of the mapped modules (the BF16 operands of the pair
  tree keep their zero low halves, for example).

.. list-table::
   :header-rows: 1

   * - Figure
     - Second placement
     - This run
   * - synthesized cells
     - 88,512 (9,167 flops)
     - 97,840 (9,219 flops)
   * - cells after placement
     - 106,494
     - 117,577
   * - cell area placed, utilization
     - 13,139 um2, 63%
     - 14,378 um2, 63%
   * - SLVT share of cells
     - 4.0%
     - 4.0% (4,671)
   * - WNS, TNS at SS
     - -439 ps, -116 ns
     - -382 ps, -115 ns
   * - failing endpoints
     - 587
     - 573
   * - runtime of placement, 4 threads
     - 32 minutes
     - 38 minutes

Whether the 57 ps of WNS is worth the area is not settled. Global
routing, the clock tree and hold were not run.
