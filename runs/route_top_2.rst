Top, routed on the partitions' new views
========================================

``wue_top`` with the egress that keeps ``wout_ready`` off its data
registers (commit ba5488d), on the bank's views after its ECO
(runs/route_bank_3.rst) and the retimed ingress's views from its tree
stage (runs/route_ingress_2.rst), each view written in a session of its
own. Detailed routing at 8 threads, the other stages at 4.

.. image:: wue_top_place_4.png
   :width: 480

The new ingress is 3.9 um wider, so the die grew with it::

    floorplan: north strip 62.64 um tall, 6.8% of it for the top's own cells, aspect 1.491
    floorplan: die 447.552 x 300.240 um, core 443.232 x 295.920 um

Run 1
  The egress change took the path from ``wout_ready`` out of the worst
  list: -87 ps after global routing in runs/route_top_1.rst, +42 ps now::

    worst slack max 72.28                             (placement, SS)
    worst slack max 20.91   worst slack min -37.66    (tree stage)
    Total  8470546  360352  4.25%  0 / 0 / 0          (global route, no overflow)
    worst slack max 42.10   worst slack min 2.74      (after global-route repair)
    [INFO DRT-0199]   Number of violations = 4901.    (first pass)
    [INFO DRT-0199]   Number of violations = 0.       (fifth pass, 45 minutes, 12.3 GB peak)

  The transition ECO then read the routed wires::

    u_bank1/test_mode                     160.00 1130.94 -970.94 (VIOLATED)
    u_ingress/test_mode                   160.00  757.77 -597.77 (VIOLATED)
    wire8230/A                            160.00  252.36  -92.36 (VIOLATED)
    eco: 80 drivers swapped to SLVT
    worst slack max 58.04   worst slack min -14.86

  58 pins stayed over 160 ps. ``test_mode`` reaches five partitions, and
  the placement stage had left it a plain wire like the gradient
  feed-throughs. The other misses lie behind repeaters (``wire*``) in the
  channels, one bank's width apart, which repair had spaced on estimated
  wires; the repair on global-route parasitics that would have seen them
  was switched off for the top (runs/route_top_1.rst).

Run 2
  Only a port with exactly one partition pin is left a plain wire now
  (131 ports), and the top repairs slew and load on global-route
  parasitics again. That repair took one pass this time, where it had
  made no step in 38 minutes while ``test_mode`` ran unbuffered::

    [INFO RSZ-0034] Found 44 slew violations.
    [INFO RSZ-0038] Inserted 49 buffers in 44 nets.
    worst slack max 41.73   worst slack min 2.01      (after global-route repair)
    [INFO DRT-0199]   Number of violations = 4826.    (first pass)
    [INFO DRT-0199]   Number of violations = 0.       (fifth pass, 48 minutes, 12.7 GB peak)

  The transition ECO read ``test_mode`` within the limit now, and the worst
  pins behind the channel repeaters and at the banks' ``cfg_data``::

    u_bank1/cfg_data[6]                   160.00  214.84  -54.84 (VIOLATED)
    wire8119/A                            160.00  209.15  -49.15 (VIOLATED)
    eco: 55 drivers swapped to SLVT
    wire8119/A                            160.00  203.28  -43.28 (VIOLATED)
    worst slack max 56.37   worst slack min -6.26

  31 pins stayed over 160 ps. The repair after global routing had passed
  these nets on global-route parasitics. Their repeaters can stand only in
  the channels and the north strip, up to a bank's width apart, and the
  extracted wires between them are slower than the estimate.

Run 3
  The top now repairs slew on its tree and at global routing to 25% below
  the limit (``REPAIR_SLEW_MARGIN``), and was run again from its tree::

    [INFO RSZ-0038] Inserted 606 buffers in 363 nets.   (tree stage)
    worst slack max 9.63    worst slack min -38.70       (tree stage)
    [INFO RSZ-0038] Inserted 93 buffers in 66 nets.      (after global routing)
    final |  0 |  77 |  0 | +0.0% | -11.981 | -279.253 | u_ingress/grad_data[86]
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    worst slack max 8.81    worst slack min -11.98
    [INFO DRT-0199]   Number of violations = 4879.    (first pass)
    [INFO DRT-0199]   Number of violations = 0.       (fifth pass, 40 minutes, 12.3 GB peak)
    wire8155/A                            160.00  162.54   -2.54 (VIOLATED)
    eco: 5 drivers swapped to SLVT
    worst slack max 9.20    worst slack min -15.63   (after the ECO, extracted)

  No pin is over 160 ps after the ECO. Setup fell from +56.4 to +9.2 ps
  with the margin's 700 buffers; the worst setup path of this run was not
  read. Hold is missed by 15.6 ps. After global routing the worst hold
  endpoint was ``u_ingress/grad_data[86]``, fed from its port by one of the
  plain feed-through wires, which are dont-touch and so get no hold buffer.

.. list-table::
   :header-rows: 1

   * - Figure (extracted, after the ECO)
     - Run 1
     - Run 2
     - Run 3
   * - setup slack at SS
     - +58.0 ps
     - +56.4 ps
     - +9.2 ps
   * - hold slack, SS and FF
     - -14.9 ps
     - -6.3 ps
     - -15.6 ps
   * - pins over 160 ps
     - 58 (``test_mode`` 1,131 ps)
     - 31 (worst 203 ps)
     - 0
   * - detailed-routing violations
     - 0
     - 0
     - 0

The worst hold path, read again on the ECO's database with its
extraction loaded before the constraints (the port budgets count from the
mean register arrival, which needs the parasitics)::

    Startpoint: grad_data[86] (input port clocked by clk)
    Endpoint: u_ingress (rising edge-triggered flip-flop clocked by clk)
    Corner: FF
       0.00  366.27 v input external delay
             368.88   data arrival time
      30.57  271.53 ^ u_ingress/clk (wue_ingress)
     107.99  384.51   library hold time
             -15.63   slack (VIOLATED)

The input counts from the top's mean register arrival at FF (366 ps),
which the top's tree reaches through twelve delay buffers that balance it
against the partitions. The ingress's clock pin is reached at 272 ps, and
its view asks for 108 ps of hold behind the pin, its own tree less its
input path.

Open
  Hold at the inputs wired straight to the ingress. The wires stay plain
  because a port buffer has no room beside a partition pin, so the next
  pass needs about 20 ps more hold delay in the ingress's input path (a
  port budget that lets its inputs change before its mean arrival), or an
  earlier clock at its pin, for which the top's setup slack of +9.2 ps
  leaves little room. The top has no GDS, since it takes in the ingress's, and no
  sign-off run. These figures rest on the ingress's tree-stage views.
