Implementation flow
===================

Parotia-WUE is built in three levels. The ingress (``wue_ingress``) and the
update bank (``wue_bank``) are hardened once each, and the top
(``wue_top``) places the ingress and four copies of the bank from their
views. Every level goes through the same stages, each a Yosys or OpenROAD
Tcl script that reads the previous checkpoint and writes the next one. Make
drives the stages with a fixed thread count.

Running the flow
----------------

You run a stage of one level from the root of the checkout::

    make synth LEVEL=wue_bank
    make place LEVEL=wue_ingress

or name the level in the target (``make wue_bank-synth``). The two
partitions are independent up to their views, so they can run side by
side::

    make -j2 wue_bank-place wue_ingress-place

.. list-table:: Targets
   :header-rows: 1

   * - Target
     - Result
   * - ``synth``
     - synthesized netlist and cell report
   * - ``synth-timing``
     - timing of the synthesized netlist at SS
   * - ``floorplan``, ``pdn``, ``place``
     - physical checkpoints up to placement (``flow/physical.mk``)
   * - ``cts``
     - clock tree, built with ``scan_en`` and ``test_mode`` held at their
       functional values (runs/cts_ingress_2.rst), setup repair at SS and
       hold repair at SS and FF in both
       modes (``5_cts.odb``); at the top, the partitions' clock pins are
       then delayed so that their registers arrive with the top's own
       (``flow/clock_balance.tcl``)
   * - ``global-route``, ``route``
     - global routing with repair (``6_1_grt.odb``), detailed routing
       (``6_2_route.odb``)
   * - ``eco``
     - transition and setup ECO on the routed database (``6_3_eco.odb``):
       the wires are extracted, every driver of an edge slower than 150 ps
       is swapped to its SLVT twin, which has the same footprint and pins,
       and then the cells of the worst path to each endpoint under 3 ps of
       setup slack, in up to four rounds (hold buffers excepted)
   * - ``eco-route``
     - buffering and hold ECO with incremental routing (``6_4_eco.odb``,
       ``flow/eco_route.tcl``): on the extracted wires, slow edges are
       buffered to ``ECO_SLEW_LIMIT`` (150 ps; 135 ps at the top) and hold is repaired at FF in
       both modes to ``ECO_HOLD_MARGIN`` (6 ps); new and resized cells are
       placed with every other cell locked, the wires of each net whose pins
       changed or moved, and of each net in the router's violation report,
       are removed, and only those nets are routed again, globally and in
       detail, with the nets of every unchanged cell in the same row up to
       ``ECO_NEIGHBOUR_REACH`` (0.3 um; 0 in the ingress's ECO revision)
       beside a new, moved or resized one, whose pins' access points
       the new neighbour can take (DRT-1231 on the ingress,
       runs/route_ingress_5.rst), and with every net that reads over the
       limit on its extracted wire, since the repair times a net on its own
       estimate and not on the routed detour (runs/eco_route_3.rst). Should
       the router still stop with DRT-1231, the wire of that pin's net is
       removed and the router started again, up to three times. Where
       ``ECO_DR_END_ITER`` is set (30 in the ingress's ECO revision only),
       the router ends after that many passes. Where ``PORT_REGISTER_WINDOW`` is set,
       every register in a port's combinational cone, forward from an
       input or backward to an output, that reads more than the window
       before the mean clock arrival on the extracted wires gets a BUFx2
       in front of its clock pin, before the functional hold repair. Every wire is detached before incremental global routing
       starts and attached again once it has ended, since ending it
       destroys the wire of every net that it routed again, changed or
       not (runs/eco_route_2.rst); every other net also gets its guides
       and non-default rule back, so its wire stays as the router left
       it. With no net changed, the database is written as it is. The
       stage runs in ``ECO_ROUTE_ROUNDS`` rounds (4), ``6_4_eco_N.odb``,
       each in a session of its own; each round after the first reads the
       extraction of the round before it (``6_4_eco_N.spef``,
       ``flow/eco_extract.tcl``), so the nets that a repair created are
       judged on their routed wires, and it repairs only pins over
       ``ECO_SLEW_CHECK`` (155 ps). Every round first resizes the buffer
       or inverter that drives a slow net, trying each larger size on the
       net's extracted wire, and buffers only what no size mends. A slow
       net that no size mends, with a load at least
       ``ECO_SPLIT_DISTANCE`` (30 um) from its driver, then gets a BUFx4f
       halfway between the driver and its far loads, so that both halves
       are routed fresh (runs/eco_route_3.rst: routing such nets again
       left 20 of 36 pins slow). Clock nets are never split and never
       routed again as a neighbour's or a slow net's: routed again beside
       a delay buffer, a net of the ingress's tree doubled its wire's
       resistance (runs/eco_route_3.rst); a clock net is routed again only
       when its pins change. Each violation that the router left in the
       round before is routed again with every signal net whose guides
       come within ``ECO_DRC_REACH`` (2 um) of it, not with the nets that
       it names alone (the bank's M4 short at its row macro's pin column).
       Each round removes its own violation report before it runs, so a
       round that routes nothing leaves none for the next to read.
       ``6_4_eco.odb`` is the last round's database. A level
       with ``ECO_ROUTE_LEVEL = 0`` skips the stage and finishes from
       ``6_3_eco.odb``; no level does now (the ingress did until its slow
       nets were split, runs/eco_route_4.rst).
   * - ``eco-clock``
     - clock leaf ECO (``6_5_clock.odb``, ``flow/eco_clock.tcl``), only at a
       level that sets ``CLOCK_NDR_SLEW`` (the top, 55 ps): each clock net
       with a pin over that slew at TT on the last round's extraction gets
       the tree's rule ``CTS_NDR_0`` (double spacing, same width), loses its
       wire and is routed again in detail within its own guides; every
       other wire is kept. It serves clock nets that cross a bank between
       the north strip and a channel, where no buffer can stand: on the top
       two such nets read 67.0 and 93.5 ps before it and the worst clock pin
       51.5 ps after it (runs/route_top_9.rst). The ECO revision never runs
       it.
   * - ``finish``
     - fill, final database, netlist, SPEF and GDS (``6_final.*``) and the
       layout picture, from ``6_5_clock.odb`` where the clock leaf ECO ran
       and from ``6_4_eco.odb`` elsewhere
   * - ``views``
     - a partition's LEF abstract and one Liberty view for each corner,
       each written in a session of its own
   * - ``bump-sources``
     - the top's bump feed points for the IR check, written into
       ``signoff/wue_top.bumps.toml``
   * - ``check-own``, ``hierarchy-checks``
     - the project's own layout and hierarchy checks (below)
   * - ``signoff``
     - every level to GDS, ``signoff run`` and the own checks
   * - ``ci-flow``
     - the bank through global placement, as CI runs it
   * - ``model``
     - the Murphi models (``model/murphi/run_models.sh``)
   * - ``bench``
     - the testbench (``tests/run_bench.sh``)
   * - ``clean``
     - removes the level's build folder

.. list-table:: Variables
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``LEVEL``
     - ``wue_bank``
     - level to build
   * - ``THREADS``
     - 4
     - threads given to every tool
   * - ``BUILD_ROOT``
     - ``build``
     - folder that holds one folder per level
   * - ``VT_LIST``
     - ``LVT RVT SLVT``
     - threshold voltages, the first of which gives the flip-flops
   * - ``VIEW_STAGE_LEVEL``
     - ``6_final``
     - checkpoint that a partition's views are written from
   * - ``CORNER``
     - ``SS``
     - Liberty corner read by ``flow/platform.tcl``

The per-level settings (utilization, die size, routing layers, partitions
and macros) are in ``flow/settings.mk``, grouped by stage. The ingress is
placed routability-driven (``PLACE_ROUTABILITY``), with the same routing
layers and room that global routing uses (``flow/routing_layers.tcl``), and
keeps only 15% of M4 and M5 back for the detailed router
(``UPPER_LAYER_ROOM``), where the other levels keep a quarter, for reasons
recorded in runs/. Every level repairs setup after placement, on
its tree and at global routing (``SETUP_REPAIR=0`` skips the last two), and
slew and load after global routing (``GRT_REPAIR_DESIGN=0`` skips that).
The top and the ingress repair slew on their trees and at global routing
to 25% below the limit (``REPAIR_SLEW_MARGIN``), because extracted wires
read slower than the estimates did. Once its tree is built, the ingress
puts a buffer beside its clock port, driving every load of the port, and a
chain of buffers every 60 um on the wire to any load farther away
(``CLOCK_ROOT_WIRE``). Once the functional constraints are read on its
tree, the ingress takes the register at the far end of each port's worst
path as a port register (``flow/port_registers.tcl``), and puts a BUFx2 in front of the clock pin of
each one that the placement estimate at SS puts more than
``PORT_REGISTER_WINDOW`` ps (40) before the mean of all register clock
pins, one more a round for up to four rounds (DR-9). The ingress names
one crowded area (``GRT_CROWDED_REGION``, in um), where detailed routing
had led wires several times their pins' distance. Global routing, and the
buffering ECO's incremental global routing, can keep more of the lower
layers back there (``GRT_CROWDED_ROOM``, layer and share pairs), and
global placement can place it at a lower density
(``PLACE_CROWDED_DENSITY``, percent, through a partial blockage that is
dropped before legalization). No level keeps the area back at global
routing, which left overflow (runs/cts_ingress_3.rst); the ingress places
it at 45%, which took its detailed routing from 2 h 23 min to 58 min and
its slow pins at sign-off from 236 to 34 (runs/route_ingress_5.rst).
``PLACE_PADDING`` keeps free sites to the right of every cell in the
detailed placements of the placement, tree and global-routing stages. No
level sets it now. A setting that keeps its usual value is left out of the stamp, so the other
levels do not rerun when one level's value changes.

Every port is buffered in the placement stage. At the top, a port channel
as wide as the others lies between the core's west edge and the ingress,
and the gradient ports' buffers are legalized there, beside the ingress pins
that they feed. Rows stop a row's height (0.27 um) short of every partition,
so that no followpin rail of the top touches a partition's obstruction.

At the top, ``flow/clock_balance.tcl`` runs right after the tree is built.
It reads each partition's insertion delay from the rising ``min`` and
``max_clock_tree_path`` of its SS view, scaled by the late cell derate,
and measures the partitions' pins and the top's registers with placement
parasitics. It buffers every partition clock pin, splits clock nets whose
pins read over 55 ps at SS, and adds buffer stages in front of the early
partitions, or of the top's register tree, until every register range is
centred on the latest. Its lines begin with ``clock_balance:`` and end with
the predicted skew through the hierarchy, which ``make hierarchy-skew``
then measures on the routed hierarchy.

Hold is repaired in the shift mode before the functional one in every
session, because OpenSTA adds each SDC to the constraints already loaded.
The shift SDC sets every value that the functional SDC sets, and its
exceptions are a subset of the functional ones, so reading the functional
SDC after it gives the functional mode exactly. Read the other way round,
the functional ``set_false_path -hold`` from ``rst_n`` and ``presetn`` would
stay in force in shift mode. ``read_mode`` in ``flow/modes.tcl`` stops with
an error if shift is read after the functional mode.

Outputs
-------

Each level writes to ``build/LEVEL/``. The folder may be a link to a cache
or a plain empty folder.

.. list-table::
   :header-rows: 1

   * - File
     - Stage
   * - ``1_synth.v``, ``1_synth.stat``
     - synthesis netlist, cell report with a ``summary`` line
   * - ``2_floorplan.odb``
     - floorplan with scan flops
   * - ``3_pdn.odb``
     - power grid
   * - ``4_place.odb``
     - placement with scan chains
   * - ``logs/``
     - one log per stage
   * - ``reports/``
     - timing and check reports
   * - ``stamps/``
     - input hashes of each stage

Reruns
------

Make decides reruns by content. Before a stage runs, ``scripts/stamp.sh``
hashes the stage's inputs (its scripts, the level's own RTL or the
constraints, and the previous checkpoint) and the values of the settings
that the stage reads into ``stamps/STAGE``. Settings are stamped by value,
so editing an unrelated line of ``flow/settings.mk`` reruns nothing. The stamp is rewritten only when a hash
differs, and the stage output depends on the stamp alone. A fresh checkout
over an old build folder therefore rebuilds nothing, and a changed script
reruns its stage and every stage whose input then changes. The stamp script
prints which inputs changed. A stage that fails leaves no output, so it runs
again next time.

ECO revision
------------

Both revisions are built from the same checkout. The base revision is the
flow above, with 5 ps of hold uncertainty and a 160 ps transition limit.
The ECO revision raises the hold uncertainty to 10 ps and lowers the
transition limit to 120 ps, and is a script on the base revision's routed
database: floorplan, pins, macros and the clock tree stay as they are, cells
are added or resized, and the netlist stays equivalent to the RTL. You
build it with ``REVISION=eco`` after the base revision of the same level::

    make finish views LEVEL=wue_bank REVISION=eco
    make finish LEVEL=wue_top REVISION=eco

The revision writes to ``build/LEVEL_eco/`` and reads the constraints
``sdc/LEVEL_eco.MODE.sdc``, which source the base revision's file and then
set the two new values. Its ``eco`` stage (``flow/eco_start.tcl``) takes the
base revision's ``6_final.odb``, removes the fill and extracts the wires.
It then swaps the driver of every edge over 110 ps on those wires to its
SLVT twin, with the test controls freed, as the base revision's swap ECO
does at 150 ps. A twin has its cell's footprint and pins, so no wire
changes and the extraction stays true. On the ingress's base revision the
swaps left 315 of the 894 nets over 110 ps in a trial.
The ``eco-route`` rounds then run as in the base revision on that database,
with slow edges buffered to 110 ps (95 ps at the top) in the first round
and pins over 115 ps repaired in the later ones, hold repaired to the same
6 ps margin over the new uncertainty, and no port register delayed, since
the clock tree stays frozen. In the ingress's revision no neighbour's net
is routed again (``ECO_NEIGHBOUR_REACH`` = 0): with the neighbours, its
first round routed 5,799 nets again and its router still left 689
violations after 16 passes (runs/eco_revision_ingress_1.rst); without
them it routes 2,078, and its router's violations fell at much the same
rate in the same area (runs/eco_revision_ingress_2.rst). The start of
the ingress's revision also removes the wires of every signal net with a
pin in one box of pin-dense logic (``ECO_START_CLEAR_BOX``, x 48 to 72 um,
y 128 to 142 um), where round 1's router stalled after the SLVT swaps
(runs/eco_revision_ingress_3.rst and runs/eco_revision_ingress_4.rst);
round 1's router lays those nets out anew from their guides. In the
ingress's revision the router of each round ends after 30 passes
(``ECO_DR_END_ITER``), so that the round writes its database with what
violations are left, and the next round routes again every net within
2 um of them: in round 1 the router fell to 33 violations after 30 passes
and to 21 after 40, in eight spots, five of them against VDD or VSS
shapes, while its passes grew to 20 minutes (runs/eco_revision_ingress_6.rst). ``finish`` and
``views`` follow as in the base revision, and the top's revision places the partitions' ECO revision
views. The sign-off configuration ``signoff/LEVEL_eco.toml`` compares the
result with the base revision's final database (``[frozen]``).

Synthesis
---------

``flow/synth.tcl`` serves every level. It reads the RTL (``rtl/*.v``; the
models in ``rtl/models/`` are for simulation only) with the Liberty views of
the cells and of ``fakeregfile_128x64`` at SS, which makes the macro a black
box. The top reads the ports of ``wue_ingress`` and ``wue_bank`` only, so
the partitions stay black boxes in its netlist.

The script flattens the level and names each flip-flop after its register
so that equivalence checking matches them. Registers are kept out of memory
read ports for the same reason. It then gates the clocks of
registers that share an enable with ``ICGx1_ASAP7_75t_R`` (``SE`` tied low,
connected to ``scan_en`` in the floorplan stage). It maps flip-flops to
``DFFHQNx*`` of the first threshold voltage, because ``DFFHQx4`` has no scan
twin. ABC then maps the logic for delay with the flow's speed script
(``$FLOW_HOME/scripts/abc_speed.script``, read where it lies), a driver of
``BUFx2`` and a load of 3.9 fF. Adders are left to ABC, and the kit's full
and half adder cells are not used. The
clock gate of ``wue_clock_gate`` and the flops of
``wue_sync`` are kept as written.

The ``summary`` line of ``1_synth.stat`` gives the cells, flip-flops, clock
gates and the SLVT share, which must stay at or below 35% at every level.

``make synth-timing`` times the netlist at SS with the functional SDC. No
cell is placed yet, so the script stacks every cell at the core centre and
lets ``repair_design`` buffer it. Note that a net of high fanout then becomes
a chain of ``load_slew`` buffers, which placement replaces by a tree. The
list at the end of ``reports/1_synth_timing.rpt`` gives the worst path from
each start register, which shows the logic paths behind such a chain. The
top can be timed only once the partitions' views exist.

Constraints
-----------

There is one SDC for each level and mode in ``sdc/``, in ps and fF. The
functional mode (``func``) runs ``clk`` at 1,111 ps and, at the top,
``pclk`` at 10 ns. Scan shift (``shift``) runs every clock at 10 ns with
``scan_en`` and ``test_mode`` held high. Every mode sets 33 ps of setup and
5 ps of hold uncertainty, a 160 ps transition limit, 5% derates on cells
and nets, and 10% on the typical-only row memory. The ECO revision's files
(``sdc/LEVEL_eco.MODE.sdc``) read these and set 10 ps of hold uncertainty
and a 120 ps transition limit.

Port delays count from the mean clock arrival at the registers
(``at_mean_arrival`` from ``/opt/signoff/sdc.tcl``), so they follow the
clock tree once it is built. The views of a partition must be written from
an SDC without a driving cell, because ``write_timing_model`` adds the
driver into every arc. Set ``::skip_driving_cell`` to 1 before you read the
SDC in that step.

Partition budgets
~~~~~~~~~~~~~~~~~

Every port of a partition is registered inside it, so a path between two
partitions, or between a partition and the top's own logic, runs from one
flip-flop to another across the top. The period of 1,111 ps is shared out
as follows:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Budget
   * - clock-to-output and wire to the output port, in the driving partition
     - 40% (444 ps)
   * - wire in the top, over at most about 250 um of M6 and M7
     - 20% (222 ps)
   * - input port to the capturing register with its setup, in the
       receiving partition
     - 40% (444 ps)

Each partition SDC therefore sets 60% of the period (667 ps) as the input
delay and as the output delay of every port, with a minimum of 0. In scan
shift every port has 5 ns.

The inputs that wake a partition's root clock gate are the exception,
because the gate is clocked about 125 ps ahead of the registers. They get
40% of the period outside (444 ps), and the outputs that drive them in
another partition get 80% outside (889 ps). These are ``disp_valid``,
``out_credit`` and ``cfg_valid`` of the bank with its ``disp_credit``
output, and ``disp_credit`` of the ingress with its ``disp_valid``
outputs. The ingress's ``grad_valid``, ``cfg_set_loaded`` and ``cfg_halt``
have the common budget, since they now reach port registers on the
free-running clock and no longer the gate.

Top budgets
~~~~~~~~~~~

The top's port delays are those of the interface: 445 ps on the gradient
link, 500 ps on the egress link, 5 ns on the APB slave and ``irq`` against
``pclk``, and 40% of the period on the scan and test ports (chain 4 is on
``pclk``). ``rst_n`` and ``presetn`` are asynchronous in functional mode.
Their wire to the first synchronizer stage is bounded to 1 ns by
``set_max_delay -ignore_clock_latency`` and their hold check is removed.
Paths between ``clk`` and ``pclk`` are bounded the same way in both
directions. Clock groups are never used, since they would remove the bound.

Checks in the flow
------------------

An OpenROAD stage that reads an SDC fails when a name in it matches nothing.
``scripts/check_sdc_log.sh`` reads the stage log for OpenSTA's ``not
found`` and ``no valid objects`` warnings.

Own layout checks
-----------------

Sign-off does not measure every target, so the project checks the rest on
the final routed database of each level (``6_final.odb``) and its SPEF
(``6_final.spef``). You run all of them for one level with::

    make check-own LEVEL=wue_ingress

or one of them by its own target. Each check prints its progress and ends
with a line that starts with PASS or FAIL and gives the figure, and a
failing check exits non-zero. ``check-own`` runs all five, even after a
failure, and fails if any of them fails.

.. list-table::
   :header-rows: 1

   * - Target
     - Measures
     - Limit
   * - ``check-scan``
     - shift through every scan chain in simulation, and the chains'
       order, clock domains and end flops in the database
     - every bit at its scan output after exactly the chain's length
   * - ``check-slvt``
     - SLVT cells (``*_ASAP7_75t_SL``) over all standard cells of the level
     - 35%
   * - ``check-hold-area``
     - area of the hold buffers over the standard-cell area
     - 10%
   * - ``check-clock-slew``
     - slew at every pin of the clock network, at TT, SS and FF in
       ``func`` and ``shift``
     - 60 ps at TT, SS and FF reported only
   * - ``check-layers``
     - the highest layer of every signal wire
     - M5 in the partitions, M7 at the top

``CHECK_DB`` and ``CHECK_SPEF`` name another database and SPEF, and
``CHECKS_DIR`` the folder for netlists, models and logs (default
``build/LEVEL/checks``). The checks take ``CHECK_DB`` only from the command
line or the environment, and read ``6_final.odb`` otherwise. Without a SPEF
the clock slew check fails unless ``CHECK_ESTIMATE=1`` asks for estimated
parasitics, which serves only before routing::

    make check-own LEVEL=wue_bank CHECK_DB=build/wue_bank/4_place.odb CHECK_ESTIMATE=1

Scan shift
~~~~~~~~~~

``scripts/check_scan.sh`` writes the level's netlist (fill, tap and decap
cells left out) and simulates it in Icarus. The cell models are written
from the kit's TT Liberty, except ``ICGx1_ASAP7_75t_R``, whose model is in
``tests/models/``, and ``fakeregfile_128x64``, which uses the model in
``rtl/models/``. The testbench holds ``scan_en`` and ``test_mode`` high as
the ``shift`` SDC does, runs every chain's clock at 10 ns and shifts random
bits into every chain, 64 more than the longest chain holds. Every bit must
reach its ``scan_out`` after exactly the number of stages that
``scan_chains.txt`` states. Every stage is an SDFH that passes QN on, so a
bit comes out inverted when the length is odd.

Before the simulation, ``scripts/check_scan.tcl`` traces each chain in the
database from ``scan_in`` and compares the order with ``scan_chains.txt``.
It traces the clock pin of every flop in a chain back to its clock port,
and all of them must reach the port that the file states. The last flop
before a scan output or a partition's scan input must not be the first
stage of a synchronizer (an instance of ``wue_sync``), and the check fails
if the first stage of any synchronizer is not found.

At the top the partitions are not simulated. Each stands in as its chains
only, a register of the length given in the partition's own
``scan_chains.txt`` that inverts at every stage, and the partitions'
netlists are simulated at their own levels.

Cell counts and areas
~~~~~~~~~~~~~~~~~~~~~

``check-slvt`` counts the standard cells of the level by the flavour in
their names. Fill, tap and decap cells, the row memories and, at the top,
the partitions are not counted. The share is by count, and the log also
gives it by area.

``check-hold-area`` counts as a hold buffer every instance whose name is
``hold`` followed by digits, which is how ``repair_timing -hold`` names the
buffers it inserts. The area is divided by the standard-cell area without
fill, tap and decap cells, memories and partitions.

Clock slew and layers
~~~~~~~~~~~~~~~~~~~~~

``check-clock-slew`` runs one OpenROAD session for each corner and mode,
reads the mode's SDC and the SPEF, propagates the clocks and reads the slew
at every pin that a clock reaches. Only TT is held to 60 ps, SS and FF are
reported, and a session that does not finish fails at any corner.
``scripts/check_layers.tcl`` fails on any signal wire above the level's top
layer, counting a via on its upper layer.

Bad inputs
~~~~~~~~~~

``tests/own_checks/run_bad.sh`` builds bad copies of the placed databases
and shows that every check fails on them, in about ten minutes:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
   * - ``check-scan``
     - bank with the SI pins of chain 0's flops at positions 10 and 20
       swapped
   * - ``check-slvt``
     - top with every second cell swapped to its SLVT twin
   * - ``check-hold-area``
     - top with ``holdN`` buffers of 12% of its cell area added
   * - ``check-clock-slew``
     - bank with a plain clock tree, then 200 buffer inputs on one leaf
       net, and the tree without parasitics
   * - ``check-layers``
     - bank with one wire on each of M2 to M5, then one more on M6

Checks of the hierarchy
-----------------------

The ``signoff`` command times the top on the partitions' Liberty views.
Three checks of the project's own look through those views at the whole
design: flat timing, clock skew through the hierarchy and idle power. They
are defined in ``flow/hierarchy.mk`` and write to ``build/hierarchy/``. You run
them once every level has its final netlist and SPEF::

    make -j4 flat-timing
    make hierarchy-skew
    make idle-power

``make hierarchy-checks`` runs the three in turn and fails if any of them
fails.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Fails when
   * - ``flat-timing``
     - ``scripts/flat_timing.tcl``
     - a setup or hold slack is negative at SS or FF, in ``func`` or
       ``shift``
   * - ``hierarchy-skew``
     - ``scripts/hierarchy_skew.tcl``
     - the clock arrival spread of ``clk`` or of ``pclk`` exceeds 100 ps at
       SS
   * - ``idle-power``
     - ``scripts/idle_power.sh``, ``scripts/idle_power.tcl``
     - the standard cells draw more than 15% of their sustained power in the
       idle segment at TT

Every check also fails when it cannot run: a missing netlist, SPEF, dump or
tool, a report line it cannot read, or a session that stops early.

Flat timing
~~~~~~~~~~~

Each corner and mode runs in its own OpenSTA session, so ``make -j4`` runs
the four side by side. A session reads the cells and the row memory at its
corner, never the partitions' views, then reads ``6_final.v`` of the top,
the bank and the ingress and links ``wue_top``. The four banks share the
bank's netlist. A session fails if the top's netlist defines a partition
module, if a view of a partition is loaded, or if a cell other than a tap,
filler or decap has no Liberty view. The top's SPEF is read as it is, and
the partition's SPEF once for each of its instances with ``read_spef
-path``. ``build/hierarchy/reports/flat_timing.CORNER.MODE.rpt`` gives the
worst setup and hold slack, the worst path of each group and the 20 worst
paths through a partition boundary.

Skew through the hierarchy
~~~~~~~~~~~~~~~~~~~~~~~~~~

The SS ``func`` session also measures the skew, as the spread of the late
rising arrival over every register and row memory clock pin of ``clk`` in
all levels together, within 100 ps. The report also gives the spread of
each instance and walks the tree from the port to list the clock gates by
depth. ``pclk`` is measured apart and held to the same limit.

Idle power
~~~~~~~~~~

The power comes from a gate-level simulation of the final netlists, with
cell models that Yosys writes from the TT Liberty. The testbench is built on
the netlists with tracing (``BENCH_TRACE=1``) and runs the workload twice,
once dumping the idle segment and once the sustained one. Two OpenSTA
sessions at TT then read the final SPEF and one dump each. The standard-cell
power is the sum of the sequential, combinational and clock groups, and the
row memories are left out. The Verilator build takes 15 to 40 minutes and
a power session can take over 13 GB, so the sessions run one after the
other.

``FLAT_STAGE`` names an earlier stage (``1_synth`` or ``4_place``) for
development, and ``FLAT_ESTIMATE=1`` then allows a check without SPEF.

``tests/hierarchy_checks/run_bad.sh`` shows each check failing on a bad
input: a top netlist that defines ``wue_bank``, a partition view loaded
beside the netlists, missing SPEF, a chain of 100 buffers before the clock
pin of ``u_ingress``, and the sustained activity given as the idle
segment's.

Known weaknesses
----------------

- A clock net whose pins the ``eco-route`` stage changes, as when it hangs
  a delay buffer of an early port register on a net of the tree's upper
  levels, is routed again by incremental global routing on guides of M1
  to M3 only. On the ingress such a net's wire doubled its resistance and
  four registers behind it read 84.6 ps of clock slew at TT
  (runs/eco_route_4.rst). The stage's rounds judge data pins' slew, not
  clock pins'.
- The ``eco-route`` stage on the ingress needs 37 to 42 GB at 14 threads
  and about 80 min for its first round (runs/eco_route_4.rst); nothing
  else that large can run beside it on this machine.
- The ``eco-route`` stage's slew repair judges the nets it creates with no
  wire: they have no extracted parasitics and the platform's Liberty has
  no wire load model (EST-0027). On the top it put a BUFx2 beside the
  driver of a 111 um net, which then read 239.7 ps at sign-off
  (runs/route_top_6.rst). The stage's later rounds repair those nets on
  their extracted wires; the nets that the last round creates are still
  judged with no wire.
- The ``eco-route`` stage's resizing of slow drivers has run in the stage
  only where it found no slow net (the top's fourth round); a probe of it
  on the top's first-round database resized the six drivers of all nine
  slow pins and left none over 155 ps, but wrote no database, so no
  routed result of it exists yet (runs/route_top_7.rst).
- ``flow/libraries.tcl`` reads the SS views when ``CORNERS`` names one
  corner and ``CORNER`` is unset. No stage or check sets only ``CORNERS``.
