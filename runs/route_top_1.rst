Top, through global routing on the new views
============================================

``wue_top`` on the bank's routed views (runs/route_bank_2.rst) and the
ingress's views from its tree stage (runs/route_ingress_1.rst), both
written one corner per session. Flow of commit 5021f9e at 4 threads.

.. image:: wue_top_place_3.png
   :width: 480

Lines from the stage logs::

    floorplan: die 444.096 x 298.080 um, core 439.776 x 293.760 um
    worst slack max 57.80                             (placement, SS)
    worst slack max -59.59   worst slack min 14.03    (tree stage)
    Total  8259375  437979  5.30%  0 / 0 / 0          (global route, no overflow)
    worst slack max -264.80  worst slack min -13.19   (global-route parasitics, before repair)

With the ingress waking from registers, the top's placed slack went from
-206 to +58 ps and its slack with the tree from -393 to -60 ps
(runs/cts_top_1.rst). The worst path with the tree runs from
``wout_ready`` through a select of fanout 62 into the egress's port
registers.

Repair on global-route parasitics
  The slew and load repair after global routing printed its first table
  line and no other in 38 minutes on one busy thread, as in the run before.
  It was stopped, and the top now skips that repair (``GRT_REPAIR_DESIGN``
  in ``flow/settings.mk``), keeping the repair of its placement and tree
  stages. Global routing without it reached::

    worst slack max -225.05  worst slack min 10.22  tns max -11486.78

Port buffers beside a partition
  The worst path after global routing enters at ``grad_last``::

    445.00 1189.35 ^ input external delay
     1   44.33  369.91  210.06 1399.41 ^ grad_last (in)
     ...   wire8800, wire8799, input7702, wire8774, wire8773
                291.22   97.18 1605.56 ^ u_ingress/grad_last (wue_ingress)
                               -225.05   slack (VIOLATED)

  The top's gradient pins sit level with the ingress's, but the port
  buffer that ``buffer_ports`` adds cannot stand on the ingress, so it
  went into the north strip and the wire runs there and back, 400 ps in
  all. The placement stage now leaves a port that only feeds partition
  pins as a plain wire (132 such ports). The trial placement with that
  change inserted 16 input buffers instead of 147 and reached
  +67.5 ps placed and -59.6 ps with the tree, the same ``wout_ready`` path.
  After global routing it reached::

    [INFO GRT-0018] Total wirelength: 237556 um
    worst slack max -87.36   worst slack min 7.44   tns max -14814.45

  The worst path now runs from ``wout_ready`` (500 ps outside) through two
  hold buffers, the egress's ``port_free`` term and a select tree of
  fanout 62 into ``u_egress.skid_data`` and ``port_data``.

Detailed routing of the first run was started and stopped in favour of
the trial. The trial was then routed in detail on 4 threads, clean after
seven passes in 73 minutes at 10.8 GB::

    [INFO DRT-0199]   Number of violations = 4651.   (first pass)
    [INFO DRT-0199]   Number of violations = 0.      (seventh pass)
    Total wire length = 209120 um.   (M2 70,938, M3 47,906, M4 38,233, M5 8,846, M6 9,514, M7 33,680)

Its fill, extraction and GDS wait for the ingress's GDS, which the top's
GDS takes in, so no GDS and no sign-off run of the top exist yet.
