Ingress clock tree: the port's root wire, and the mode the tree is built in
=========================================================================

The ingress's sign-off run left two clock-network pins over the 60 ps of
DR-8 at TT, both on the ``clk`` port's plain wire to the root buffer
(runs/signoff_ingress_1.rst), and 412 slow data pins behind placement
repeaters in its crowded quarter. This run takes the ingress again from
its placement (the database of runs/route_ingress_3.rst, placement stage
of commit 64d7bea; the placement script has changed since only for the
top's feed-throughs and for padding, which the ingress does not use) with
two changes: the slew repair on the tree and at global routing to 25%
below the limit (``REPAIR_SLEW_MARGIN_wue_ingress = 25``), and a buffered
clock port wire. Clock tree stage at 6 threads, beside the top's ECO
rounds (runs/route_top_7.rst).

.. image:: wue_ingress_final.png
   :width: 240

The picture is the GDS of runs/route_ingress_3.rst, whose placement this
run starts from; this run has not reached GDS.

The slow data pins
  A probe of the final database of runs/route_ingress_3.rst, at SS in
  functional mode with its SPEF, listed the driver of each pin over the
  limit. The first 55 are all on nets of placement repeaters (BUFx2 to
  BUFx6f, SLVT after the swap ECO), 50 to 65 um from driver to load, in
  x from 40 to 75 um and y from 125 to 210 um::

    _149751_/A2 498.50 drv=place27738/Y BUFx4_ASAP7_75t_SL fo=1  d=(68.3,189.3) s=(68.8,124.7)
    _124727_/C  459.14 drv=place26776/Y BUFx2_ASAP7_75t_SL fo=1  d=(63.1,189.5) s=(62.6,136.1)
    _159500_/B1 272.41 drv=place33471/Y BUFx5_ASAP7_75t_SL fo=7  d=(73.6,206.6) s=(62.9,170.6)
    _093490_/A1 247.53 drv=place37841/Y BUFx5_ASAP7_75t_SL fo=16 d=(59.0,139.6) s=(60.4,193.1)

  The drivers' own output slews read 79 to 225 ps; the rest is the wire,
  which the router led round the crowded area on M2 and M3 (global
  routing had M2 at 59% and M3 at 62% of their room, M4 and M5 at 32% and
  27%). The repair after global routing had judged these nets on their
  global routes, within the limit.

First try: repair_clock_nets after the tree
  ``repair_clock_nets -max_wire_length 40`` after ``clock_tree_synthesis``
  (commit 278108f)::

    [INFO RSZ-0047] Found 9 long wires.
    [INFO RSZ-0048] Inserted 15 buffers in 9 nets.

  It buffered the tree's own long branches too, and the estimated
  latency read 120.8 to 676.9 ps (556.1 ps of skew) after legalization,
  against 194.6 to 450.1 ps (255.5 ps) in the tree of
  runs/route_ingress_3.rst. The run was stopped.

Second try: one buffer beside the port, a chain to far loads
  ``buffer_clock_port_wires`` in ``flow/cts.tcl`` (commit 1522535) puts a
  BUFx12 beside the clock port, driving every load of the port, and a
  chain of BUFx12 every 60 um to any load farther away::

    cts: clk load clkbuf_regs_0_clk/A 112.5 um from the port buffer, 1 buffers on its wire

  The estimated latency still read 118.8 to 670.3 ps (551.5 ps). The
  run was stopped, since the port buffers could not explain it.

Probes: the mode the tree is built in
  The clock tree stage reads the shift constraints before the tree is
  built, since commit 6ce2bd7, so that hold can be repaired in shift mode
  before the functional constraints are read; the tree of
  runs/route_ingress_3.rst was built with the functional constraints.
  Three probes ran the stage to its first skew report, without the port
  buffers::

    constraints loaded while the tree is built          latency (ps)     skew (ps)
    functional                                          194.6 to 450.1   255.5
    shift, with the clock at the functional period      123.7 to 730.2   661.8
    shift, with scan_en and test_mode held at 0         194.6 to 450.1   255.5

  The shift mode's ``test_mode`` and ``scan_en`` at 1, not its period,
  cost the tree the delay that matches the ungated registers
  (``clk_regs``, 150 sinks) to the root gate's branch. The top's and the
  bank's trees have met their skew either way.

Fix
  ``flow/cts.tcl`` holds ``scan_en`` and ``test_mode`` at 0 while the tree
  is built, and at 1 again afterwards (commit 6f726bd), at every
  level. With the port buffers::

    cts: clk load clkbuf_0_clk/A 110.4 um from the port buffer, 1 buffers on its wire
    cts: clkbuf_port_clk39215 at (49.3, 222.6) um
    cts: clkbuf_port_clk_wire39216 at (50.0, 168.1) um
    latency 179.3 to 414.3 ps, 235.0 ps of skew (estimated, first report)

Clock tree and global routing, this run (flow of commit 6f726bd)
  Stage figures at SS, with the tree of runs/route_ingress_3.rst beside
  them (same placement)::

                                         route_ingress_3      this run
    tree: slew buffers (nets)            6 (3)                250 (117)
    tree: hold buffers, shift + func     248 + 817            233 + 993
    tree: WNS, hold                      +1.1, +13.4 ps       -4.2, +13.4 ps
    tree: design area                    12,877 um2, 60%      12,896 um2, 60%
    global routing: overflow             0                    0
    global routing: WNS before repair    -111.1 ps            -48.0 ps
    global routing: slew buffers (nets)  183 (95)             515 (280)
    global routing: WNS, TNS after       -19.7 ps, -0.05 ns   -16.7 ps, -0.02 ns
    global routing: hold                 +14.9 ps             +14.9 ps
    global routing: design area          not recorded         12,998 um2, 61%

  Global routing used M2 at 59.5%, M3 at 62.2%, M4 at 31.7% and M5 at
  27.0% of their room, as before. With no overflow and setup within
  17 ps, detailed routing was started at 8 threads (run alone once the
  top's sign-off run ends).

Detailed routing, in progress when this record was written
  Violations after each pass, with those of runs/route_ingress_3.rst on
  the same placement::

    pass               1       2       3       4      5     6     7
    this run           52,751  20,830  20,768  3,823  1,492  792  411
    route_ingress_3    51,875  19,837  21,139  4,468  1,812  927  485

  Peak memory 29.4 GB at 8 threads, the first pass 35 min 48 s. The
  swap ECO, finish and views follow in the same script; none of them had
  run, and no figure of the routed wires exists yet.

  That run ended with its session after its eighth pass. The routing was
  run again from the same global routes and taken to GDS and a sign-off
  run in runs/route_ingress_4.rst.
