Ingress clock tree with delayed port registers, and global routing that keeps the crowded area back
===================================================================================================

runs/route_ingress_4.rst left the ingress with two misses that its clock
tree and global routing decide: 14 port registers up to 58.4 ps before the
level's mean clock arrival (DR-9, the sign-off clocks check), and 236 slow
pins on wires that the detailed router led 3.8 to 4.2 times their pins'
distance through a crowded area, which global routing had taken as short.
This run takes the same placement (runs/route_ingress_3.rst) through a new
clock tree stage, and tries global routing with that area kept back.

.. image:: wue_ingress_final_2.png
   :width: 240

The picture is the GDS of runs/route_ingress_4.rst, whose placement this
run starts from; this run has not reached GDS.

Port registers in the clock tree stage
  ``flow/cts.tcl`` now takes, once the functional constraints are read,
  the register at the far end of each port's worst path as that port's
  register (326 found; the sign-off run counted 332), and compares each
  one's clock arrival on the placement estimate at SS with the mean of
  all 9,633 register clock pins. A port register more than
  ``PORT_REGISTER_WINDOW`` ps early gets a BUFx2 in front of its clock
  pin, one more a round. A probe on the tree of runs/cts_ingress_2.rst
  with a 30 ps window::

    cts: port registers, round 1: 326, 337.1 to 410.5 ps against a mean of 397.2 ps, 137 early and 0 late by more than 30 ps
    cts: port registers, round 2: 326, 357.5 to 410.5 ps against a mean of 397.6 ps, 96 early and 0 late by more than 30 ps
    cts: port registers, round 3: 326, 367.9 to 410.5 ps against a mean of 397.7 ps, 0 early and 0 late by more than 30 ps
    cts: 233 buffers in front of port registers' clock pins

  The estimate put the earliest port register 60.1 ps before the mean,
  where sign-off read 58.4 ps, so the window is 40 ps: 15 ps inside DR-9's
  55.6 ps for the estimate's error, with fewer buffers.

Clock tree stage, this run (``PORT_REGISTER_WINDOW_wue_ingress = 40``, 8 threads)
  ::

    cts: clk load clkbuf_0_clk/A 110.4 um from the port buffer, 1 buffers on its wire
    cts: port registers, round 1: 326, 339.6 to 412.9 ps against a mean of 400.1 ps, 131 early and 0 late by more than 40 ps
    cts: port registers, round 2: 326, 360.0 to 412.9 ps against a mean of 400.4 ps, 7 early and 0 late by more than 40 ps
    cts: port registers, round 3: 326, 361.5 to 412.9 ps against a mean of 400.4 ps, 0 early and 0 late by more than 40 ps
    cts: 138 buffers in front of port registers' clock pins

  Stage figures at SS, with the tree of runs/cts_ingress_2.rst (same
  placement, same flow but for this step)::

                                    cts_ingress_2       this run
    hold buffers, shift + func      233 + 993           233 + 559
    WNS, TNS                        -4.19 ps, -4.19 ps  +1.06 ps, 0
    hold                            +13.35 ps           +13.35 ps
    design area                     12,896 um2, 60%     12,912 um2, 61%

  The stage took 32 minutes.

Global routing with the crowded area kept back
  ``GRT_CROWDED_REGION_wue_ingress = 40 150 80 205`` (um) holds back more
  of M2 and M3 there than elsewhere (35% and 25%), through
  ``set_global_routing_region_adjustment``.

  First, on the tree of runs/cts_ingress_2.rst, half of M2 and 45% of M3
  (``GRT_CROWDED_ROOM = M2 0.5 M3 0.45``): after the first 50 extra
  rounds the overflow remained, and the router printed::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_1_0_g_channel\[0\].u_channel.clk

  and began 50 more. The same stage without the region had cleared its
  overflow in 14 extra rounds. The run was stopped after 69 minutes;
  the cells there need more of M2 and M3 than that leaves.

  Then 45% of M2 and 35% of M3, 10 points over the rest of the layer,
  both as a probe of global routing alone on the same tree and as the
  global routing stage on this run's tree: the probe ended its 50 extra
  rounds with the same warning on the same clock net and began 50 more;
  the stage was at its 42nd round after 44 minutes. Both were stopped.

  Diagnosis: the cells placed in that area need more of M2 and M3 than a
  capacity that matches what detailed routing finds there leaves. Global
  routing cannot take the detours for them; the area has to hold fewer
  cells or fewer pins. No level keeps the region back now
  (``GRT_CROWDED_ROOM_wue_ingress`` is empty); the region names where
  placement is to be spread instead.

Placement trial with the area at 45%
  ``flow/place.tcl`` now puts a partial blockage over
  ``GRT_CROWDED_REGION`` before global placement when
  ``PLACE_CROWDED_DENSITY`` is set, and drops it before legalizing, as it
  does the bank's hold-room blockages. A trial with
  ``PLACE_CROWDED_DENSITY_wue_ingress=45`` given on the command line (not
  in the settings), from the power-grid database of
  runs/route_ingress_4.rst, at 8 threads. The placer's estimate of routing
  overflow at its last iterations::

    without the limit (runs/route_ingress_4.rst)   68.3
    45% over x 40 to 80 um, y 150 to 205 um         38.2

  and the stage's end, against the placement of runs/route_ingress_3.rst
  that runs/route_ingress_4.rst routed::

                            without the limit     45% in the area
    WNS at SS               -21.57 ps             -14.62 ps
    TNS at SS               -0.187 ns             -0.357 ns
    design area             12,605 um2, 59%       12,652 um2, 59%

  The stage took 35 minutes beside other runs. The limit halved the
  placer's overflow estimate and cost no worst slack. Its clock tree
  stage (with ``PORT_REGISTER_WINDOW``) and global routing (without the
  region kept back) were started on it and had not ended when this record
  was written; no figure of them exists.

What follows
  The placement with the area at 45%, its tree with delayed port
  registers, global routing, then detailed routing, judged by whether the
  router's violations and its wires in that area fall: the first pass of
  runs/route_ingress_4.rst had 52,751 violations and its last markers lay
  there. If they do, ``PLACE_CROWDED_DENSITY_wue_ingress = 45`` goes into
  the settings.
