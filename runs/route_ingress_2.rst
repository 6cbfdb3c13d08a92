Ingress, retimed RTL through its tree and into global routing
=============================================================

``wue_ingress`` on its retimed RTL (runs/place_ingress_6.rst) from
synthesis, with setup repair on its tree again now that no pin reaches the
root gate's enable in the cycle it arrives. Flow of commit 64d7bea at 8
threads. Synthesis and placement gave the same figures as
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
  the old room, which is recorded here and not in the stamp.

Open
  Whether the second attempt removes the overflow, and detailed routing,
  the ECO, GDS and sign-off of the ingress.
