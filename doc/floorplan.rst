Floorplan and placement
=======================

Parotia-WUE is built as two hardened partitions and a top. The bank
(``wue_bank``) is placed four times from one abstract, the ingress
(``wue_ingress``) once, and the top (``wue_top``) holds both as blocks with
its own logic in a strip along the north edge. Each level goes through the
same stages, each with its own script and checkpoint:

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Checkpoint
   * - floorplan, macros, pins, taps, scan flops
     - ``flow/floorplan.tcl`` with ``flow/floorplan_bank.tcl``,
       ``flow/floorplan_ingress.tcl`` or ``flow/floorplan_top.tcl``, and
       ``flow/scan_replace.tcl``
     - ``build/LEVEL/2_floorplan.odb``
   * - power grid
     - ``flow/pdn.tcl``
     - ``build/LEVEL/3_pdn.odb``
   * - global placement and scan stitching
     - ``flow/place.tcl`` with ``flow/scan_stitch.tcl``
     - ``build/LEVEL/4_1_global.odb``
   * - repair and detailed placement
     - ``flow/place.tcl``
     - ``build/LEVEL/4_place.odb``

You run a stage with ``make LEVEL-STAGE`` (for example ``make wue_bank-place``),
or with ``make place LEVEL=wue_bank``. A stage reruns only when one of its
inputs changes. The ingress floorplan reads the bank's floorplan for its
height, so you build the bank floorplan first.

Sizes
-----

Every size is computed by the floorplan script from the synthesized netlist
after scan replacement, so the core follows the logic as it changes. Edges
lie on multiples of 2.16 um in y (eight rows, 45 M4 tracks) and 0.432 um in
x (eight sites, nine M5 tracks), so that the macro pins and the partition
pins fall on tracks. The die is the core plus a 2.16 um margin on each side.

Bank
  The core area is the standard cell area plus the four macros, divided by
  the starting utilization of 52%. The height is chosen for a 3:2 core, and
  is never less than two macros and a 12.96 um pin window. The width
  follows from the area.

Ingress
  The column is as tall as two bank rows and the 6.48 um channel between
  them, and as wide as its cell area at 54% needs.

Top
  The core is as wide as the ingress, two banks and three 6.048 um
  channels, one of them the port channel west of the ingress.
  The partitions take the two bank rows, with a 6.48 um channel between the
  rows and another above the upper row, which is also the ingress column
  and its channel. The height makes the die a 3:2 rectangle, and the north
  strip takes what the partitions leave. The die grows if the strip would
  hold the top's own cells at more than 50%.

.. list-table:: Top outline from the partitions' sizes
   :header-rows: 1

   * - Size
     - Derivation
     - Value
   * - core width
     - 101.088 + 2 x 148.176 + 2 x 6.048 (ingress, banks, channels)
     - 409.536 um
   * - die width
     - 409.536 + 2 x 2.16
     - 413.856 um
   * - partition rows
     - 2 x 101.520 + 2 x 6.480
     - 216.000 um
   * - core height
     - 413.856 / 1.5 - 2 x 2.16 = 271.584, rounded up to 2.16 um
     - 272.160 um
   * - north strip
     - 272.160 - 216.000
     - 56.160 um
   * - die
     - 413.856 x 276.480 um, aspect 1.497
     - 114,423 um2

.. list-table:: Sizes as built (first synthesis)
   :header-rows: 1

   * - Level
     - Standard cells
     - Macros
     - Core
     - Die
     - Utilization
   * - ``wue_bank``
     - 6,143 um2 (45,176 cells)
     - 4 x 280.9 um2
     - 143.856 x 97.200 um
     - 148.176 x 101.520 um
     - 52.0% at the floorplan, 55.3% placed
   * - ``wue_ingress``
     - 10,678 um2 (81,825 cells)
     - none
     - 96.768 x 205.200 um
     - 101.088 x 209.520 um
     - 53.8% at the floorplan, 63% placed

   * - ``wue_top``
     - 1,556 um2 (9,694 cells)
     - 4 x 15,042.8 + 21,180.0 um2 (partitions)
     - 409.536 x 272.160 um
     - 413.856 x 276.480 um
     - 74.4% with the partitions, 6.8% of the strip at the floorplan

The bank is larger than the first estimate (about 112 x 74 um), because
the synthesized bank has twice the estimated cells, and the ingress has four
times its estimate. The top's die therefore comes to 414 x 276 um instead of
the planned 272 x 181 um. The top's own cells fill little of the strip,
because the 3:2 shape, not their area, sets its height.

The same derivation on the present RTL gives a bank die of 158.544 x
110.160 um, an ingress die of 100.224 x 226.800 um at 16 window entries,
and a top die of 439.776 x 293.760 um (129,189 um2, aspect 1.497) with the
port channel, as the floorplan stages wrote them for the runs of
runs/route_bank_3.rst, runs/route_ingress_3.rst and runs/route_top_5.rst.
Without the port channel the top's die was 433.728 x 289.440 um
(runs/route_top_3.rst).

Bank
----

The four ``fakeregfile_128x64`` macros stand in two columns of two, flush
with the west and east core edges and with the north and south core edges.
A macro has all its pins on its west edge on M4, so the west column is
mirrored (``MY``) and the east column is not. Every pin edge then faces the
logic between the columns. Between the two west macros a window of about
25 um is left, and the dispatch pins (``disp_``) enter there from the
ingress. The remaining pins lie on the north edge between the macro columns,
from west to east: ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, the scan
ports, ``cfg_``, ``sts_`` and ``out_``, so the configuration bus is nearest
the APB end of the top's strip.

Each macro has a hard placement halo of 2.16 um, in which the rows are cut,
so no short row beside a macro is left without a tap. In front of each pin
edge, past the halo, a 4.32 um strip is kept at 30% density during global
placement. That strip holds about five hold buffers for each macro input
later. The detailed placer treats partial blockages as hard, so the strips
are removed after global placement.

Ingress
-------

The ingress is a tall column on the west of the top. The gradient link
(``grad_``) takes its west edge, facing the top's own pins. Each dispatch
channel takes a 12 um span of the east edge centred on its bank's pin
window. Bank ``b`` stands in row ``b / 2`` and column ``b % 2`` of the top,
and the nearer bank of a row takes the span below the centre. Clock, reset,
test, ``cfg_`` and ``sts_`` pins lie on the north edge, toward the strip.

Top
---

The top reads each partition from its views in ``build/LEVEL/views/``: an
abstract LEF (``LEVEL.lef``) and a Liberty timing model for each corner
(``LEVEL.SS.lib``, ``LEVEL.TT.lib``, ``LEVEL.FF.lib``). ``make views``
writes them with ``flow/views.tcl`` from the partition's latest checkpoint
(``VIEW_STAGE`` in ``flow/settings.mk``, now ``4_place``), each in an
OpenROAD session of its own with one corner loaded and with the functional
SDC read without its driving cell. A top stage rebuilds the views first
when the partition's checkpoint has changed. Views written from a placed
partition have ideal clocks and estimated wires, so every top figure that
rests on them is an estimate.

The ingress stands a port channel (6.048 um) east of the west core edge,
and the banks stand east of it in two rows. Bank ``b`` stands in row ``b / 2`` and column ``b % 2``. Every
partition is placed in ``R0``, because each mirror makes the top's wires
longer. ``MY`` would move a bank's ``disp_`` pins to its east edge, away
from the ingress, and put ``cfg_`` at the east end of its north pins, away
from the APB registers. ``MX`` would turn the north pins of the lower row
toward the south edge of the die. The east column's dispatch wires
therefore cross the west bank on M6 and M7 (about 160 um from pin to pin),
and the lower row's ``out_``, ``cfg_`` and ``sts_`` wires cross the upper
bank (about 110 um). Both lie within the 250 um of the partition budget.

.. list-table:: Channels as built
   :header-rows: 1

   * - Channel
     - Width
   * - ingress to ``u_bank0`` and ``u_bank2``
     - 6.048 um
   * - ``u_bank0`` to ``u_bank1``, ``u_bank2`` to ``u_bank3``
     - 6.048 um
   * - ``u_bank0`` to ``u_bank2``, ``u_bank1`` to ``u_bank3``
     - 6.480 um
   * - ingress and upper row to the strip
     - 6.480 um
   * - west core edge to the ingress (port channel)
     - 6.048 um

The floorplan stage measures each partition against its nearest
neighbours on the east and north, and stops if a channel is wider than
12 um. The channels keep their rows for the repeaters that repair puts on
wires between partitions. During global placement a partial blockage at
10% density lies over every channel, so the top's own logic stays in the
strip. The placement stage removes it before repair, together with the
banks' hold room.

Each gradient pin (``grad_``) is placed on M4 at the height of the ingress
pin that it feeds, so the link crosses only the 2.16 um margin and the port
channel, where the pin's buffer stands. Clocks,
resets, test and APB pins lie on the west edge beside the strip. Note that
the placer pulls the APB registers (``u_apb``) east of the ingress, toward
the configuration logic, because their 10 ns paths give them no weight. A
placement region that held them above the ingress made global placement
diverge (GPL-0305), so they are left where the placer puts them.

The egress link (``wout_``) lies on the north edge in two groups: lanes 0
and 2 above the west bank column's ``out_`` pins and lanes 1 and 3 above
the east column's, with ``wout_valid`` and ``wout_ready`` ahead of lane 0.
Lane ``k`` is ``wout_data[48k+47:48k]`` and carries bank ``k``, so the
egress registers of a lane sit between its bank and its pins.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Partitions
     - Top
   * - M1, M2
     - 0.018 um rails on every row
     - 0.018 um rails on every row
   * - M4
     - the macros' own supply bars
     -
   * - M5
     - 0.12 um straps at 4.32 um, also the supply pins
     - 0.12 um straps at 4.32 um over the top's own rows
   * - M8
     -
     - 1.6 um straps at 10.8 um
   * - M9
     -
     - 1.6 um straps at 10.8 um, the supply pins for the bumps

In a partition, the M5 straps cross the macros' M4 supply bars and are
joined to them by a macro grid. At the top, a macro grid over each partition
drops via stacks from the M8 straps onto the partition's M5 pins, so M6 and
M7 stay free for signals apart from those stacks. The cuts of the M5 to M8
stacks are spaced at 0.08 um and the M8 to M9 cuts at 0.114 um, because
pdngen's default arrays leave them closer than the kit's deck allows. Each
M5 to M8 stack has eight rows of cuts at most, because a stack as wide as
the 1.6 um M8 strap has M6 shapes over the deck's 640 nm limit (M6.W.2).
The top's own M5 straps never cross a partition. Rows stop 0.27 um short
of every partition, so that no followpin rail reaches into one.
The power grid stage fails if ``check_power_grid`` finds an unconnected
shape on ``VDD`` or ``VSS``.

Scan
----

Synthesis maps every flop to ``DFFHQNx*``. The floorplan stage swaps each
for the ``SDFHx*`` of the same drive and threshold flavor, and ties its
``SE`` to ``scan_en``. An inferred clock gate, where a level infers any,
gets ``scan_en`` on its ``SE``. The gate inside each ``wue_clock_gate`` wrapper (leaf name
``u_icg``) keeps the test enable of the RTL, which is ``test_mode`` for a
partition's root gate.

After global placement, the flops of each clock domain are ordered in a
serpentine over bands of eight rows and cut into chains of equal length. A
partition has four chains from ``scan_in[i]`` to ``scan_out[i]``. At the top,
chains 0 to 3 run from ``scan_in[i]`` through the partitions as the RTL
wires them, ingress first, and then through the top's ``clk`` flops from
``u_bank3/scan_out[i]`` to ``scan_out[i]``, so every partition pin keeps its
RTL driver. Chain 4 carries the ``pclk`` flops to ``scan_out[4]``. A chain never ends on a synchronizer's
first stage, nor on a flop that only feeds the next register of a pipe.

``SDFH`` has only ``QN``, so the data inverts at every flop of a chain. The
order is written to ``build/LEVEL/scan_chains.txt`` for the shift
simulation, one ``chain INDEX CLOCK LENGTH START END`` line for each chain,
then one ``INDEX POSITION INSTANCE`` line for each flop, first flop first.

Placement
---------

Global placement is timing-driven, with the slow corner's Liberty, the
functional SDC and the platform's wire estimates (``setRC.tcl``). The
placement stage then stitches the chains, repairs slew, load and setup,
legalizes, and reports timing and area. It fails, with a line that begins
with ``place: FAIL``, when a constraint matches nothing, or when
``check_setup`` is not clean after stitching, which covers unconstrained
endpoints and unclocked registers.

.. list-table:: Placed results at SS with estimated parasitics
   :header-rows: 1

   * - Level
     - WNS
     - TNS
     - Utilization
     - Runtime (4 threads)
   * - ``wue_bank``
     - -272 ps
     - -59.5 ns
     - 55.3%
     - 6 min (placement stage)
   * - ``wue_ingress``
     - -744 ps
     - -697 ns
     - 63%
     - 33 min (placement stage)
   * - ``wue_top``
     - +109 ps
     - 0
     - 7.1% of the strip
     - 3 min (placement stage)

These figures rest on ideal clocks and on the macro's typical view, so they
are estimates. The top's also rest on the partitions' placed views. Its
worst path then ran from ``wout_ready`` through the skid buffer's load
enable to the 192 egress data registers. The egress now keeps both beats in
fixed slots, and ``wout_ready`` moves only the read slot and the fill count.

Checks
------

``make check-floorplan LEVEL=...`` runs ``scripts/check_floorplan.tcl`` on the
placed database. It checks the utilization against the starting target (or
the 3:2 shape at the top), that no cell or macro lies in a macro's keep-out,
that every row memory faces its pins to the logic, that every signal pin
lies on its side, that the flow's top layer equals the limit and no pin lies
above it, that the supply pins are on the limit's supply layer, and that the
chains link every scan flop from its port to its end, through repair
buffers, with balanced lengths. ``make ci-flow`` runs the bank through
global placement and then this check.

``make layout-png`` draws the placed level to
``build/LEVEL/LEVEL_place.png``, with macros in orange, cells in blue and
pins in red.
