Ingress, placement with SLVT repair
===================================

The second placement of ``wue_ingress`` (``WINDOW_ENTRIES`` = 24), from the
RTL in which each pipeline loop of ``wue_ingress_window_data`` has its own
index variable, with SLVT allowed in timing repair as in the bank's second
placement.

.. image:: wue_ingress_place_2.png
   :width: 240

Lines from the placement log::

    [INFO RSZ-0094] Found 1572 endpoints with setup violations.
    [INFO RSZ-0051] Resized 4645 instances: 300 up, 0 up match, 0 down, 4345 VT
    Design area 13139 um^2 63% utilization.
    worst slack max -438.68
    tns max -116326.13
    Startpoint: u_data.leave_word[0][380]$_DFFE_PP_
    Endpoint: u_data.g_leave[0].u_add_leave.stage1_sum[26]$_DFFE_PP_

Worst path of each group after repair

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - From
     - To
   * - -439
     - ``u_data.leave_word``
     - first stage of ``u_data.g_leave[*].u_add_leave``
   * - -430
     - ``u_data.group_word``
     - first stage of ``u_data.g_accumulate[*].u_add_accumulate``
   * - -390
     - ``u_tag.current_parity``
     - ``u_tag.slot_rank``
   * - -266
     - ``u_data.tree2``
     - first stage of ``u_data.u_add_z``
   * - -234
     - ``u_link.buffer_beat``
     - first stage of ``u_data.u_add_y`` and ``u_data.u_add_x``
   * - -166
     - ``u_tag.markers``
     - ``g_channel[*]``
   * - -127
     - port ``disp_credit``
     - ``linger`` and the enable of ``u_root_gate``

Cause
  The two worst groups read a partial sum through the window's slot
  multiplexer, about 450 ps with its buffers, and then run the whole first
  stage of an FP32 adder, about 1,000 ps, in the same cycle. The level was
  mapped in one piece, and the mapper reported 1,741 ps for its deepest
  cone, so it gave every adder that much depth while recovering area. An
  adder mapped alone reaches 1,073 ps in the mapper's own estimate.

Fix that follows
  The adders and the tag loop are mapped apart from the rest of the level
  (``SYNTH_MAP_APART``). The slot reads still have to be registered a cycle
  earlier, with a forward of the sums written in that cycle, before the
  adders' first stage can meet the period.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - This run
   * - synthesized cells
     - 81,825
     - 88,512 (9,167 flops)
   * - cells after placement
     - not counted
     - 106,494
   * - utilization, floorplan then placed
     - 53.8% then 63%
     - 53.9% then 63%
   * - SLVT share of cells
     - 0%
     - 4.0% (4,237)
   * - WNS, TNS at SS
     - -744 ps, -697 ns
     - -439 ps, -116 ns
   * - failing endpoints
     - 5,266
     - 587
   * - runtime of placement, 4 threads
     - 33 minutes
     - 32 minutes

No placement of this RTL without SLVT was run, so the share of the gain
that comes from the RTL and from SLVT is not known. Global routing, the
clock tree and hold were not run.
