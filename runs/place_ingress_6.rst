Ingress, retimed paths placed
=============================

``wue_ingress`` with its worst placed paths moved a cycle ahead (commit
7acca22), placed on the flow as committed, routability-driven. The RTL
passes all twelve bench runs with the same cycle counts as before.

.. image:: wue_ingress_place_6.png
   :width: 300

Changes, each from a path class of runs/place_ingress_4.rst
  - Dispatch channel (``leave_live`` to the store, -67 ps on 2,245
    endpoints). Each item's lane, the lane write enables and the written
    count are decided from the leave stage and registered, so the store's
    enables and lane selects start from flip-flops.
  - ``disp_valid`` output (-74 ps). The channel's busy term has a register
    of its own, and the ``disp_valid`` flop drives only the pin.
  - Tag loop, head rows (``buffer_beat`` to ``slot_rank``, -76 ps). Each
    group's row is compared with every slot a cycle ahead against the link's
    next head beat (``next_row``) and registered. A slot created in the
    same beat compares the two beats' rows instead.
  - Tag loop, victims (-86 ps). ``victims`` is a thermometer code, so each
    slot's test is one gate. The second free slot from each end comes from
    a running count of free slots.
  - Accumulate result fanout (-71 ps). Results are written back from a hold
    register, and the reads take a newer sum from the adder ahead of the
    hold and the slot.
  - Forward select (-76 ps). The stored operand is cleared whenever the
    adder forwards, and the lane select is kept once per operand byte.

Lines from the log (4 threads)::

    summary wue_ingress: cells 98127 flops 10857 clock_gates 1 slvt_pct 0.0
    [INFO GPL-1012] Total routability artificial inflation: 3270.18 (+18.45%)
    0*    | ... | -226.726 |  -98335.2 | -252124.8 | 1756 | g_channel\[2\].u_channel.busy$_SDFF_PN0_/D
    final | ... |  -58.167 |   -9784.7 |   -2544.9 |  201 | u_data.g_accumulate\[1\]...
    Design area 14794 um^2 61% utilization.
    worst slack max -62.36
    tns max -3121.68

.. list-table::
   :header-rows: 1

   * - Figure
     - place_ingress_4 (timing-driven)
     - route_ingress_1 (routability-driven)
     - This run (routability-driven)
   * - synthesized cells (flops)
     - 95,083 (10,426)
     - 94,970 (10,425)
     - 98,127 (10,857)
   * - WNS at SS
     - -86 ps
     - -116 ps
     - -62 ps (5.6% of the period)
   * - TNS at SS
     - -74 ns
     - -30 ns
     - -3.1 ns

The same RTL placed timing-driven only, with routability off, reached
-57.5 ps and -1.6 ns, so spreading the crowded quarter costs about 5 ps.

What remains
  The worst paths run from the accumulate adders' operand selects
  (``z_pick4``, ``pick_byte*``) and from their own forwarded results into
  their first stage, which takes about 920 ps after the select. The goal
  of -55 ps is missed by 7 ps. The adder is shared with the bank, so a
  shorter first stage would change both partitions.
