Parotia-WUE implementation plan
===============================

Parotia-WUE is the sparse Adam weight-update engine of one training tile.
It takes gradient pairs from the tile's router at four pairs per cycle,
merges duplicate rows of a training step in a coalescing window, applies
the Adam update to each row's FP32 weight and BF16 moments in four banks of
512 rows, and returns every updated weight to tile memory. It is closed in
ASAP7 at 900 MHz. What the block does at its ports and registers is
specified in the interface specification (doc/interface.rst). This document
gives the structure that implements it, the clocking, the floorplan, and
the budgets with their derivations.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - top
     - ``wue_top``
     - 1
     - egress, APB registers, crossings, reset synchronizers and pipeline,
       parameter loader, row access, step and error counters
   * - ingress
     - ``wue_ingress``
     - ``u_ingress``
     - link input, pair decode, group sums, coalescing window, four
       dispatch queues
   * - bank
     - ``wue_bank``
     - ``u_bank0`` to ``u_bank3``
     - input queue, tracker and issue, four row macros, Adam pipeline,
       output FIFO, two parameter sets

The ingress and the bank are hardened once each. The top places the bank
four times from one abstract.

Data flow
---------

A beat of four pairs enters the ingress through a skid buffer, so that
``grad_ready`` comes from a register. The pairs are decoded, converted to
FP32, and grouped by row. The window's tag loop matches every group of the
beat against the window in one cycle and decides hits, new entries and
leaving entries. This is the only one-cycle loop of the ingress. The
partial sums follow a fixed number of cycles behind the tag loop, in fixed
entry slots, so that no data moves between slots. A hit adds to one of the
two partial sums of its entry, alternating by the entry's hit count, so
that a two-stage FP32 adder takes a hit on one entry in every cycle. A
leaving entry adds its two sums and goes to the dispatch queue of its bank.

Each bank applies one update per cycle in order. Its pipeline, counted in
cycles after the input register captures an update, is:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - input register
   * - 1
     - input queue head, issue decision
   * - 2
     - issue register, SRAM read address, ``g * g`` and ``c1 * g``
   * - 3
     - SRAM read
   * - 4
     - read data register, ``beta1 * m``, ``beta2 * v``, ``c2 * g * g``
   * - 6
     - ``m1`` and ``v1`` sums
   * - 8
     - ``x = v1 + eps``, ``lr * m1``, stochastic rounding of the moments
   * - 10
     - reciprocal square root table
   * - 11, 13, 15
     - Newton step: ``t``, ``u``, ``y1``
   * - 17
     - ``d = lr * m1 * y``
   * - 19
     - ``w1 = w - d``
   * - 21
     - write data; the SRAM write edge ends cycle 21 (edge 22)

Every FP32 add or multiply takes two stages. The latency to the state
write is 22 cycles, within the limit of 24. The tracker holds the row of
every stage from issue to the write stage, 20 rows. The issue decision uses
only registered match bits, which are computed a cycle ahead against the
tracker and the row that issues in the current cycle.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``pclk``
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 1.111 ns
     - 10 ns, asynchronous
     - 0
     - 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1
     - 1

Each partition has one root clock gate (``wue_clock_gate``) on ``clk``. The
partition's reset register and the gate's enable logic run on the
free-running clock ahead of the gate. The enable is held for eight cycles
after the last activity, so the partition wakes in the cycle before it
captures a transfer and never sleeps with a credit or status change
outstanding. Pipeline data registers load only with their valid bit, through
a multiplexer in front of each flop. Synthesis infers no further clock gates,
because the tree builder does not balance gated branches against the rest of
the tree: with 77 inferred gates the bank's register latencies spread over
316 ps. In ``shift`` the root gates are held open by ``test_mode``.

The root gate is clocked ahead of the registers by the tree below it, about
125 ps at SS in the bank and 280 ps in the ingress. An input that reaches the
enable in the cycle in which it arrives therefore loses that much of its
budget. In the bank such wake inputs (``disp_valid``, ``out_credit``,
``cfg_valid``) keep 60% of the period inside, and the outputs that drive
them in another partition leave their flop at once and keep 20%. The
ingress wakes from registers only. Its link's port register and step state
run on the free-running clock, and a held beat keeps the gate open until
the beat buffer takes it. Returned credits (``disp_credit``) are registered
on the free-running clock as well, and they keep the 60% budget because the
bank drives them as a wake output.

The two resets are synchronized in the top by two flip-flops each. The
core reset then runs through a four-stage pipeline to every partition's
synchronous ``rst_n``. Every flop uses a synchronous reset, because the kit
has no scan flop with an asynchronous one.

Crossings
  Commits and row accesses cross from ``pclk`` to ``clk`` by four-phase
  request and acknowledge handshakes. The core side captures the request's
  data when it sees the synchronized request. Status and counters cross
  back by a snapshot that the core side holds stable while the APB side
  captures it. ``CTRL.HALT`` crosses by a synchronizer. In the SDC each
  crossing is bounded by ``set_max_delay -ignore_clock_latency`` of 1 ns
  and has its hold check removed.

Timing budgets
--------------

Setup is closed at SS (0.63 V, 100 C) with 5% derates on cells and nets,
10% on the SRAM macros (their single view is typical), and 33 ps of setup
uncertainty. Hold is closed at SS and FF with 5 ps of uncertainty in the
base revision and 10 ps in the ECO revision.

Stage budget
  At SS a scan flop (``SDFHx1``) has about 80 ps from clock to output and
  56 ps of setup. With 33 ps of uncertainty, about 20 ps of clock OCV on
  the uncommon part of the tree and 5% on the data path, a stage has
  1,111 - 33 - 80 - 56 - 20 = 922 ps before derate, or about 878 ps of
  logic after it. Stages are sized for 850 ps.

SRAM read
  The macro's clock-to-output is 218 ps, 240 ps with the 10% derate. Its
  data is registered in the next stage with no logic in between.

Partition ports
  Every partition port is registered inside its partition, so each path at
  the top runs from a flop in one partition to a flop in another, across at
  most about 250 um of M6 and M7. A partition's input budget is therefore
  the launching flop's clock-to-output and the top's wire (60% of the
  period, 667 ps), and its output budget leaves the same share outside.
  Inside, an input or output has 40% of the period for its buffer and wire
  to the port register.

Top ports
  The gradient link has 445 ps outside in both directions, the egress link
  500 ps, the APB 5 ns on ``pclk``. Scan ports in ``func`` have 40% of the
  period and in ``shift`` 5 ns. Inputs are driven by ``BUFx2_ASAP7_75t_R``
  and outputs load 5 fF.

Clock tree
  The tree is built to at most 60 ps of slew at TT at every clock pin
  (sign-off's limit for ASAP7), about 90 ps at SS, which also holds the ECO
  revision's 120 ps limit without rebuilding the tree. Skew through the
  hierarchy is at most 100 ps, measured flat, and port registers lie within
  50 ps of their level's mean arrival at SS and FF.

Power and IR drop
-----------------

The 3% static IR-drop limit per rail is shared as 2.5% for the top and
0.5% for each partition, since the drops add. The top feeds its M8 and M9
mesh over bump pads on M9, and each partition is fed at its M5 supply pins.
Each SRAM macro is assumed to draw 3 mW.

Floorplan
---------

The floorplan as built, with its sizes derived from the first synthesis,
is in doc/floorplan.rst.

Sizes
-----

The sizes below are the first synthesis's (``make synth``), in ASAP7 cells
after mapping, with LVT flip-flops and no SLVT, for ``WINDOW_ENTRIES`` of
24. At 16, the smallest value its range allows, the ingress had 67,642
cells, so ``WINDOW_ENTRIES`` is 16: no value in the range brings the
ingress nearer its estimate.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - First synthesis
     - Flip-flops
     - Main contents
   * - ingress
     - 21,000
     - 88,581
     - 9,167
     - window sums and their 16 read ports, 11 FP32 adders, tag loop,
       four dispatch queues of 20 items
   * - bank, each
     - 23,000
     - 46,699
     - 5,783
     - 9 FP32 multipliers and 5 adders, 32-item output FIFO
   * - top's own
     - 9,000
     - 9,694
     - 2,532
     - four 8-item lane buffers, APB registers, crossings

Later RTL changes moved these counts. Without inferred clock gates every
enabled register takes a multiplexer, and the ingress's retimed paths add
registers. The bank now synthesizes to 55,457 cells (runs/route_bank_2.rst).
The ingress synthesizes to 86,501 cells with 9,633 flip-flops at 16 window
entries, against 98,127 cells and 10,857 flip-flops at 24
(runs/route_ingress_3.rst, runs/place_ingress_6.rst).

The block therefore holds about 322,000 cells after synthesis (four banks,
the ingress and the top's own), not 122,000. The corrected sizes are the
ones above. No function was padded or cut to reach
them. The ingress is over its size bar (1.5 times the planned 42,000 cells),
and bringing it down would mean fewer read ports on the window's partial
sums and shallower dispatch queues (see RTL freeze below).

The partition outlines follow from these sizes at the starting
utilizations (doc/floorplan.rst): the bank is 158.544 x 110.160 um and the
ingress 100.224 x 226.800 um, against 112 x 74 um and 34 x 154 um in the
first cut.

RTL freeze
----------

The RTL is frozen at commit 777520f (16 window entries). The runs after it
called for no RTL change: the bank's and the ingress's sign-off runs pass
their rtl, equiv, structure, design, bench and coverage checks, and what
the runs of every level leave open is physical (slow edges in the ingress,
and at the top its port buffers, scan stitching, tree, rails and hold
repair in shift mode), recorded in runs/ and signoff/pending. The ingress
stays over its size bar at freeze: bringing it down means fewer read ports
on the window's partial sums and shallower dispatch queues, which is a
change of architecture, not a repair. From here on an RTL change needs a
reason from a report, a review finding or a failing test, named in its
commit.

The top's RTL is that of commit 0b8f5f8, the partitions' that of 777520f.
