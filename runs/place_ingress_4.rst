Ingress, slot reads and tag loop retimed
========================================

The fourth placement of ``wue_ingress`` (``WINDOW_ENTRIES`` = 24), from RTL
in which the window's slot reads and its tag loop are retimed, on the flow
that infers no clock gates (``CLOCK_GATE_MIN_FLOPS`` = 0). It was built with
``make synth synth-timing place LEVEL=wue_ingress`` in a build folder of its
own, with three placement threads.

.. image:: wue_ingress_place_4.png
   :width: 240

Lines from the synthesis and placement logs::

    summary wue_ingress: cells 95083 flops 10426 clock_gates 1 slvt_pct 0.0
    ABC: ... Gates =  84472 ... Delay =  1465.37 ps
    [INFO RSZ-0094] Found 3451 endpoints with setup violations.
    [INFO RSZ-0051] Resized 4508 instances: 363 up, 0 up match, 0 down, 4145 VT
    Design area 14363 um^2 61% utilization.
    worst slack max -85.72
    tns max -73843.59
    Startpoint: u_tag.victims[1]$_SDFFE_PN0P_
    Endpoint: u_tag.slot_rank[103]$_DFFE_PP_

Changes
  The partial sums are read a stage ahead of their adders into registers,
  which also take any sum written on the same clock edge, so the first
  stage of every accumulate and leave adder starts from flip-flops. The
  read selects are decoded to one-hot registers a stage earlier again,
  because a binary slot number drove every bit of both sums. The pair
  adders get their operands from the beat buffer, and a third group member
  passes through the y adder as ``c + -0``, so the second level always adds
  x and y.

  The tag loop keeps a per-slot flag for the current step and a per-pair
  flag for a shared step, and classifies leaving slots without
  ``room_ok``. The rank of a slot that the beat touches is the count of
  staying entries of the current step plus the groups ahead of its own, so
  no count follows the allocation. Returned credits wake the root gate
  from their port register.

  The port trace of the new RTL was compared cycle by cycle with the old
  one on every smoke case, and it is identical.

Worst path of each group after repair

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - From
     - To
   * - -86
     - ``u_tag.victims``
     - ``u_tag.slot_rank``
   * - -76
     - ``u_data.operand_pick4``
     - first stage of ``u_data.g_accumulate[*].u_add_accumulate``
   * - -76
     - ``u_link.buffer_beat``
     - ``u_tag.slot_rank``
   * - -74
     - ``g_channel[*].u_channel.disp_valid``
     - port ``disp_valid``
   * - -71
     - result of ``u_add_accumulate`` (forward)
     - first stage of ``u_add_accumulate``
   * - -71
     - ``u_data.leave_even5``
     - first stage of ``u_data.g_leave[*].u_add_leave``
   * - -67
     - ``u_data.leave_live``
     - ``g_channel[*].u_channel.store``
   * - -60
     - ``u_link.buffer_beat``
     - first stage of ``u_data.u_add_x``

.. list-table::
   :header-rows: 1

   * - Figure
     - Second placement
     - This run
   * - synthesized cells
     - 88,512 (9,167 flops, 185 clock gates)
     - 95,083 (10,426 flops, 1 clock gate)
   * - WNS at synthesis (unsized cells)
     - -2,226 ps
     - -268 ps
   * - cells after placement
     - 106,494
     - 110,723
   * - cell area placed, utilization
     - 13,139 um2, 63%
     - 14,363 um2, 61%
   * - SLVT share of cells
     - 4.0%
     - 3.7% (4,112)
   * - WNS, TNS at SS
     - -439 ps, -116 ns
     - -86 ps, -74 ns
   * - failing endpoints after repair
     - 587
     - 2,634

The two runs differ in the flow as well as the RTL, since clock gates are
no longer inferred, so the growth in cells is not all the RTL's. The
retimed reads add about 1,260 flip-flops. The goal of -55 ps is not met.
What remains is the rank update after the victim count, the forward mux
ahead of the accumulate adders, the first stage of the FP32 adder itself
(-71 ps from a flip-flop), the ``disp_valid`` output and the dispatch
queues' write routing. Global routing, the clock tree and hold were not
run.
