Ingress, routability-driven placement through global routing
============================================================

``wue_ingress`` on the RTL whose link runs on the free-running clock
(commit 30fd1a7, 94,970 cells and 10,425 flops after synthesis), placed
routability-driven with the router's own layers and room, then clock
tree, global routing and detailed routing at 4 and 8 threads.

.. image:: wue_ingress_place_5.png
   :width: 300

Placement
  The first routability-driven placement read the tool's default room and
  saw no congestion (``GPL-0047 ... weighted routing congestion: 0.7120``
  against a target of 1.01), so it inflated nothing. That run was lost
  when its script was edited under it. With the router's layers and
  adjustments loaded first, the placer saw the crowding and spread it::

    [INFO GPL-0041] Total routing overflow: 744.2832         (first routability pass)
    [INFO GPL-0041] Total routing overflow: 268.7821         (tenth pass)
    [INFO GPL-1012] Total routability artificial inflation: 3203.82 (+18.70%)
    Design area 14445 um^2 61% utilization.
    worst slack max -116.08
    tns max -29758.49

Clock tree
  With the wake terms on registers, no path ends at the root gate's
  enable any more. The worst paths run from ``u_data.operand_pick4`` into
  the first stage of the accumulate adders::

    worst slack max -136.66     worst slack min 13.37     tns max -98764.10

  Setup repair stays off for the ingress at this stage and at global
  routing (``SETUP_REPAIR`` in ``flow/settings.mk``), so these figures
  are not repaired.

Global routing
  Without overflow after 12 extra rounds, where the run before stopped at
  round 30 of 50 with overflow (runs/cts_ingress_1.rst)::

    M2   523392   343317   65.59%   0 / 0 / 0
    M3   853632   572641   67.08%   0 / 0 / 0
    M4   656422   280417   42.72%   0 / 0 / 0
    M5   627455   224221   35.73%   0 / 0 / 0
    [INFO GRT-0018] Total wirelength: 1056787 um
    worst slack max -175.62     worst slack min 14.84     tns max -298123.53

Detailed routing
  The first pass took 41 minutes on 8 threads and 30.9 GB at its peak,
  and left 54,145 violations (17,145 end-of-line keep-outs and 4,593
  shorts on M2 among them), four times the bank's first pass. The second
  pass brought them to 15,934. In the third pass the kernel killed the
  router at 32.9 GB::

    Out of memory: Killed process 25793 (openroad.bin) total-vm:33485736kB, anon-rss:32864560kB

  The top's detailed routing (10.7 GB) and three mutant runs had been
  started beside it. The ingress's detailed routing needs about 33 GB,
  so it must run with no other large job on the machine. No database of
  the detailed routing was kept, and no GDS and no sign-off run of the
  ingress exist yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts_ingress_1, run 2
     - This run
   * - placement
     - timing-driven, 61%
     - timing- and routability-driven, 61% (+18.7% inflation)
   * - WNS after placement
     - -86 ps
     - -116 ps
   * - WNS, TNS with the tree
     - -224 ps (root gate enable), -148 ns
     - -137 ps (accumulate adders), -99 ns
   * - global routing
     - overflow, stopped at round 30 of 50
     - no overflow after 12 rounds
   * - detailed routing
     - not run
     - 54,145 then 15,934 violations, killed out of memory in the third pass

What follows
  The ingress's retimed RTL (runs/place_ingress_6.rst) is the next to be
  placed and routed, with setup repair on the tree and at global routing
  now that the root gate's enable no longer limits it.
