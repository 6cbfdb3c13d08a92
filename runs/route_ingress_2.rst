Ingress, retimed RTL through its tree and into global routing
=============================================================

``wue_ingress`` on its retimed RTL (runs/place_ingress_6.rst) from
synthesis, with setup repair on its tree again now that no pin reaches the
root gate's enable in the cycle it arrives. Flow of commit 64d7bea at 8
threads, and of 48092c5 for the second global routing. Synthesis and placement gave the same figures as
place_ingress_6 (98,127 cells, -62.4 ps placed).

.. image:: wue_ingress_place_6.png
   :width: 240

The tree
  ``report_clock_skew`` printed 252 ps of skew, but with SS and FF loaded
  together it sets the fast corner's earliest sink against the slow
  corner's latest. A session with SS alone read the registers' clock pins
  from 416 to 455 ps, the link's 696 registers, port registers included,
  among them. Setup repair on the tree
  then took 40 minutes and brought the worst path from -100.5 to -63.9 ps,
  at the accumulate adders as after placement::

       0* | ... |    +0.0% | -100.495 |   -22604.3 | ... | 1134 | u_data.g_accumulate\[0\].u_add_accumulate.stage1_sum\[27\]$_DFFE_PP_/D
    final | ... |    +0.1% |  -63.897 |   -10929.0 | ... |   33 | u_data.g_accumulate\[0\]...
    [INFO RSZ-0032] Inserted 874 hold buffers.       (functional mode; 203 in shift mode)
    worst slack max -61.48   worst slack min 11.70   tns max -1067.96

  With the tree, the ingress is now 76 ps better than on the RTL before
  its retiming (-137 ps in runs/route_ingress_1.rst), and within 6.5 ps of
  5% of the period.

Global routing, first attempt
  With a quarter of every layer kept back (35% of M2), global routing ran
  49 extra rounds without removing its overflow, then dropped the
  non-default rule of a clock net and started another 50::

    [INFO GRT-0102] Start extra iteration 49/50
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_1_0_g_channel\[0\].u_channel.clk
    [INFO GRT-0102] Start extra iteration 1/50

  It was stopped after 1 hour 50 minutes, in the eighth round of the
  second series. The run on the RTL before the retiming had needed 12
  rounds. The placement is the same kind (routability-driven, 61%), but
  setup repair on the tree added 125 buffers and resized 2,151 cells.

Global routing, second attempt
  M4 and M5 carry no cell pin, so the detailed router needs less room
  there. The ingress now keeps 15% of them back (``UPPER_LAYER_ROOM``)::

    M4         Horizontal     917707        759303          17.26%
    M5         Vertical       877865        724939          17.42%

  The placement was kept (``make -o`` on its stamps): it was spread with
  the old room, which is recorded here and not in the stamp. Global
  routing ran its 50 extra rounds in 75 minutes and stopped with overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              541761        373026           68.85%             3 /  0 / 168
    M3              883356        645768           73.10%             1 /  1 / 30
    M4              759303        377391           49.70%             9 /  1 / 574
    M5              724939        313632           43.26%             2 /  2 / 37
    Total          2909359       1709817           58.77%            15 /  4 / 809
    [ERROR GRT-0116] Global routing finished with congestion.

  The layers are 59% used on average, so the overflow is local. Binned in
  20 um squares from the congestion report, 80% of it lies in the
  north-east of the core (x 60 to 100 um, y 140 to 227 um), the same
  quarter that overflowed in runs/cts_ingress_1.rst, next to the east-edge
  pins of the upper banks' dispatch links. More room on the upper layers
  did not remove it.

Placement trial with a density limit
  A partial placement blockage of 45% over x 60 to 110 um, y 140 to 224 um
  was added by hand to a copy of the power-grid database, and the
  placement stage run on it (with the new upper-layer room, which its
  routability estimate reads too). The blockage is not in the committed
  scripts, and the trial was not routed::

    [INFO GPL-0041] Total routing overflow: 219.9537   (was 402.1733)
    worst slack max -82.37   tns max -4996.73          (was -62.36 and -3121.68)

  The placer's estimate of overflow fell by 45%, and setup got 20 ps
  worse. The paths that lost the 20 ps were not read.

Open
  The ingress's north-east quarter needs fewer wires or more room: its
  dispatch pins spread along more of the east edge, or a placement
  density limit there. Its detailed routing, ECO, GDS and sign-off are
  not run.
