Ingress at 16 window entries, from synthesis
============================================

``wue_ingress`` with ``WINDOW_ENTRIES`` at 16 (commit 777520f), the value
of its range that brings the ingress nearest its estimate, and with 30 ps
of hold kept inside at the gradient link (commit 93ef1fa). Flow of commit
93ef1fa at 8 threads, from synthesis.

.. image:: wue_ingress_place_7.png
   :width: 240

Synthesis and floorplan
  The window's slots fall from 28 to 20, and with them the read ports'
  multiplexers and the accumulate adders' operand selects::

    summary wue_ingress: cells 86501 flops 9633 clock_gates 1 slvt_pct 0.0
    floorplan: die 100.224 x 226.800 um, core 95.904 x 222.480 um
    floorplan: utilization 53.8% (cells and macros over the core)

Placement
  The placer's routability estimate settled at a quarter of the 24-entry
  run's, and it inflated the cells by 3.7% where it had needed 18.7%::

    [INFO GPL-0041] Total routing overflow: 68.3164        (402.1733 at 24 entries)
    [INFO GPL-1012] Total routability artificial inflation: 571.39 (+3.68%)
    Design area 12605 um^2 59% utilization.
    worst slack max -21.57
    tns max -187.42

  The picture shows the cells spread evenly over the core, where the
  24-entry placement left its north-east quarter thin.

Clock tree
  Before repair, the worst path ended at the root gate's enable. The
  window's and the channels' busy flags come from gated registers, which
  the tree clocks about 300 ps after the gate::

       0* | ... | -152.787 |    -6599.6 | ... |  368 | u_root_gate.u_icg/ENA
    final | ... |    0.356 |        0.0 | ... |    0 | u_data.g_leave\[1\].u_add_leave.stage1_sum\[17\]$_DFFE_PP_/D
    [INFO RSZ-0032] Inserted 248 hold buffers.       (shift mode)
    [INFO RSZ-0032] Inserted 817 hold buffers.       (functional mode)
    worst slack max 1.06     worst slack min 13.35     tns max 0.00

  Setup repair closed every path, the enable's among them.

Global routing
  No overflow after 11 extra rounds, with the layers 45% used (59% at 24
  entries). Setup repair after routing left four endpoints at the
  accumulate adders' first stage::

    M2              472692        281094           59.47%             0 /  0 /  0
    M3              777918        481862           61.94%             0 /  0 /  0
    Total          2554065       1146773           44.90%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 862372 um
    final | ... |  -19.730 | ... |  4 | u_data.g_accumulate\[0\].u_add_accumulate.stage1_sum\[26\]$_DFFE_PP_/D
    worst slack max -19.73   worst slack min 14.87   tns max -54.66

  The ECO stage's new setup swaps, tried on this database with the
  router's wire estimate, took the worst path to +0.2 ps with 131 cells on
  SLVT, and hold to +9.1 ps.

Detailed routing
  At 8 threads, run alone at first and then beside the top's detailed
  routing (29.2 GB peak here). The first pass took 34 minutes and left
  51,875 violations (54,145 at 24 entries). The second brought them to
  19,837, and the third rose to 21,139::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5      (third pass)
    CutSpcTbl            0      0      0      0    683      0    466      0
    EOL                  0   1106      0    639      0    510      0     91
    Metal Spacing      600    458      0   2227      0    500      0     91
    Short                0   1360     92    776     29   1069     30     90
    eolKeepOut           0   4863      0   2029      0   2809      0    372

  The cells abut without a gap, and after the first pass a third of the
  violations sat on M1 and M2 around the cells' pins. A second placement
  with a free site to the right of every cell in detailed placement
  (``PLACE_PADDING``, commit 527c6ce) was started beside it in a
  build folder of its own, from the same netlist and floorplan. It placed
  at 59% with a WNS of -23.9 ps (-21.6 ps unpadded) and a TNS of -0.23 ns.

  The unpadded run then converged, and the padded one was stopped in its
  clock tree stage. The flow leaves the ingress unpadded (commit 726ff55)::

    51875  19837  21139  4468  1812  927  485  352      (violations after passes 1 to 8)

  Detailed routing ended without violations after 23 passes, in 3 hours
  37 minutes at 8 threads with a peak of 29.2 GB::

    ... 250  165  96  64  53  35  35  29  29  29  26  24  23  23  0   (passes 9 to 23)
    [INFO DRT-0267] cpu time = 22:21:17, elapsed time = 03:37:11, memory = 22090.28 (MB), peak = 29194.29 (MB)

ECO and finish
  The routed wires gave 39.9 ps of setup to lose and many slow edges, up to
  510 ps, on nets that the router had to lead round crowded areas. The
  ECO swapped 207 drivers for slew and then 65 cells on setup paths::

    worst slack max -39.93   worst slack min 1.05                       (before)
    eco: 207 drivers swapped to SLVT
    eco: setup round 1, worst slack -40.1 ps
    eco: setup round 1 swapped 65 cells to SLVT
    eco: setup round 2, worst slack 3.8 ps
    _149751_/A2         160.00  498.50 -338.50 (VIOLATED)               (after, worst of 412)
    worst slack max 1.15     worst slack min 22.03                      (finish, SS, functional mode)
    gds: PASS build/wue_ingress/6_final.gds, 220 cells

  Setup and hold are met, but 412 pins stay over 160 ps of slew, which a
  swap of flavour cannot cure; they need buffers, which the stage does not
  insert because detailed routing run again on a routed database crashed.

.. image:: wue_ingress_final.png
   :width: 480

  The views were written from this database. No sign-off run of the
  ingress was made.

.. list-table::
   :header-rows: 1

   * - Figure
     - 24 entries (route_ingress_2)
     - 16 entries (this run)
   * - cells after synthesis
     - 98,127
     - 86,501
   * - die
     - 114.048 x 226.800 um
     - 100.224 x 226.800 um
   * - placer's overflow estimate
     - 402
     - 68
   * - WNS, TNS after placement (SS)
     - -62.4 ps, -3.1 ns
     - -21.6 ps, -0.19 ns
   * - WNS, hold with the tree
     - -61.5 ps, +11.7 ps
     - +1.1 ps, +13.4 ps
   * - global routing
     - 809 of overflow after 50 rounds
     - no overflow after 11 rounds, WNS -19.7 ps
   * - detailed routing
     - not run
     - 0 violations after 23 passes, 3 h 37 min, 29.2 GB
   * - after the ECO (SS and FF, extracted)
     - not run
     - setup +3.8 ps, hold +1.1 ps, 412 pins over 160 ps of slew
