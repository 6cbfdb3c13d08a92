# Flow settings

# Tools
THREADS ?= 4
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON_EXE ?= python3
FLOW_HOME ?= /opt/orfs/flow

# Kit views
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# The first threshold voltage named gives the flip-flops, ties and buffers.
# Synthesis maps to the others except SLVT, which only timing repair may
# swap in, because the kit allows it on at most 35% of the cells of a level.
VT_LIST ?= LVT RVT SLVT
vt_tag = $(patsubst %VT,%,$(1))
CELL_LEFS = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
cell_libs = $(foreach vt,$(VT_LIST), \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
LIB_FILES_SS = $(strip $(call cell_libs,SS))
LIB_FILES_TT = $(strip $(call cell_libs,TT))
LIB_FILES_FF = $(strip $(call cell_libs,FF))

# Cells kept out of mapping and repair. DFFHQx4 has no scan twin, and the
# clock gates and scan flops are placed by the flow's own steps only.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Row memory macro, typical view only. Synthesis reads it at every level
# because the wrapper is among the RTL files.
RAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
RAM_LIB = $(LIB_DIR)/fakeregfile_128x64.lib
MACRO_LEFS_wue_bank = $(RAM_LEF)
MACRO_LIBS_wue_bank = $(RAM_LIB)

# Hardened partitions under the top, placed from their views
BLOCKS_wue_top = wue_ingress wue_bank

# RTL of each level
RTL_SHARED = rtl/wue_clock_gate.v rtl/wue_sync.v rtl/wue_sram_1r1w.v
RTL_FILES_wue_bank = $(wildcard rtl/wue_bank*.v rtl/wue_fp32_*.v) $(RTL_SHARED)
RTL_FILES_wue_ingress = $(wildcard rtl/wue_ingress*.v rtl/wue_fp32_*.v) $(RTL_SHARED)
RTL_FILES_wue_top = $(wildcard rtl/wue_top*.v) rtl/wue_bank.v rtl/wue_ingress.v $(RTL_SHARED)

# Synthesis
CLOCK_PERIOD = 1111
# Modules mapped apart from the rest of their level. Mapping the ingress's
# tag loop and adders apart gained 57 ps for 9% more area (runs record
# place_ingress_3), so no level uses it now.
SYNTH_MAP_APART_wue_ingress =
# No clock gates are inferred, so the partitions' root gates are the only
# ones. The tree builder balanced the bank's 77 inferred gates against its
# other registers to 316 ps of skew (runs record cts_bank_1), and a partition
# idles with its root gate closed. Any positive value gates enables of that
# many flip-flops or more.
CLOCK_GATE_MIN_FLOPS = 0
SYNTH_BLACKBOXES_wue_top = wue_ingress wue_bank

# Floorplan
UTILIZATION_wue_bank = 52
UTILIZATION_wue_ingress = 54
DIE_AREA_wue_top = 0 0 272 181

# Routability-driven global placement
# The ingress placed at 61% left 14,071 gcells of overflow after three
# rounds of global routing, bunched in its north-east quarter (runs record
# cts_ingress_1), so its placer spreads the cells where wires crowd.
PLACE_ROUTABILITY = $(if $(filter wue_ingress,$(LEVEL)),1,0)
export PLACE_ROUTABILITY

# Global routing room above M3
# The ingress's global routing still had overflow after 49 extra rounds with
# a quarter of every layer kept back (runs record route_ingress_2), so it
# keeps less of M4 and M5 back, where no cell pin is reached. That alone
# left 809 of overflow in its north-east quarter.
UPPER_LAYER_ROOM_wue_ingress = 0.15
UPPER_LAYER_ROOM = $(UPPER_LAYER_ROOM_$(LEVEL))
export UPPER_LAYER_ROOM

# Lower layers kept back in a crowded region, at global routing only
# The ingress's detailed routing left its last violations in x 40 to 80 um,
# y 160 to 200 um, and led the wires of placement repeaters there 2.5 to 4
# times their pins' distance on M2 and M3 (247 um for a 65 um two-pin net),
# which global routing had taken as short: 29 ps at global routing against
# 868 ps at sign-off (runs record route_ingress_4). Keeping more of M2 and
# M3 back there makes global routing take the detour or a higher layer, and
# the slew repair then judges that wire. But half of M2 and 45% of M3 left
# overflow after 50 extra rounds, and so did 45% and 35% (runs record
# cts_ingress_3): the cells placed there need more of those layers than
# that leaves, so no level keeps the region back now, and the region names
# where placement is to be spread instead (PLACE_CROWDED_DENSITY below).
GRT_CROWDED_REGION_wue_ingress = 40 150 80 205
GRT_CROWDED_ROOM_wue_ingress =
GRT_CROWDED_REGION = $(GRT_CROWDED_REGION_$(LEVEL))
GRT_CROWDED_ROOM = $(GRT_CROWDED_ROOM_$(LEVEL))
export GRT_CROWDED_REGION GRT_CROWDED_ROOM
# Global placement's density limit in that region, in percent, when set.
# On the ingress, 45% there lowered the placer's overflow estimate from 68.3
# to 38.2 and left WNS at -14.6 ps against -21.6 ps (runs record
# cts_ingress_3), so the ingress places that region at 45%.
PLACE_CROWDED_DENSITY_wue_ingress = 45
PLACE_CROWDED_DENSITY = $(PLACE_CROWDED_DENSITY_$(LEVEL))
export PLACE_CROWDED_DENSITY

# Free sites to the right of every cell in detailed placement
# No level uses it now. The 16-entry ingress's detailed routing rose to
# 21,139 violations in its third pass and was given a padded placement,
# but the unpadded run then fell to 1,812 by its fifth pass and was kept
# (runs record route_ingress_3). Set PLACE_PADDING_LEVEL to use it.
PLACE_PADDING = $(or $(PLACE_PADDING_$(LEVEL)),0)
export PLACE_PADDING

# Setup repair after placement, on the tree and at global routing
# Every level repairs setup at each stage. The ingress once skipped it on
# its tree and at global routing, while it missed by 229 ps at its root
# gate's enable and its repair made no step in 30 minutes (runs record
# cts_ingress_1); its wake now starts from registers, and that path is gone.
# Set SETUP_REPAIR=0 to skip it.
SETUP_REPAIR = 1
export SETUP_REPAIR

# Slew and load repair on global-route parasitics
# Every level repairs slew and load after global routing. On the top it
# once made no step in 38 minutes (runs record route_top_1), while
# test_mode ran unbuffered to five partitions. Set GRT_REPAIR_DESIGN=0 to
# skip it.
GRT_REPAIR_DESIGN = 1
export GRT_REPAIR_DESIGN

# Slew margin of the repair on the tree and on global-route parasitics
# The top's extracted wires read up to 55 ps over the 160 ps limit behind
# channel repeaters that the repair after global routing had passed, and 31
# pins stayed over after the ECO (runs record route_top_2), so the top
# repairs to 25% below the limit.
REPAIR_SLEW_MARGIN_wue_top = 25
# The ingress's extracted wires read up to 498.5 ps behind placement
# repeaters (BUFx4 to BUFx6f, 50 to 65 um to their loads) in its crowded
# quarter, where the router led the wires round on M2 and M3, and 412 pins
# stayed over the limit after the swap ECO (runs record route_ingress_3), so
# the ingress repairs to the same margin.
REPAIR_SLEW_MARGIN_wue_ingress = 25
REPAIR_SLEW_MARGIN = $(REPAIR_SLEW_MARGIN_$(LEVEL))
export REPAIR_SLEW_MARGIN

# Longest clock wire from a clock port's buffer to a load, in um
# The ingress's clk port on its north edge fed the root buffer 113 um away
# over one plain wire: 149.4 ps at that buffer's input at TT against the
# 60 ps of DR-8 (runs record signoff_ingress_1). A level that sets it gets
# a buffer beside each clock port once its tree is built, and a chain of
# buffers to each load farther than this (flow/cts.tcl).
CLOCK_ROOT_WIRE_wue_ingress = 60
CLOCK_ROOT_WIRE = $(CLOCK_ROOT_WIRE_$(LEVEL))
export CLOCK_ROOT_WIRE

# Port registers further than this many ps before the level's mean clock
# arrival, on the clock tree stage's estimate at SS, get a delay buffer in
# front of their clock pin (flow/cts.tcl). DR-9 allows 5% of the period,
# 55.6 ps, at sign-off; the ingress's tree of runs record cts_ingress_2 left
# 14 of its 332 port registers up to 58.4 ps early there (runs record
# route_ingress_4), where the tree stage's estimate had read 60.1 ps. A
# window of 30 ps took 233 buffers on that tree, so the window keeps
# 15 ps for the estimate instead. A level without it gets no such buffer.
PORT_REGISTER_WINDOW_wue_ingress = 40
PORT_REGISTER_WINDOW = $(if $(filter eco,$(REVISION)),,$(PORT_REGISTER_WINDOW_$(LEVEL)))
export PORT_REGISTER_WINDOW

# Clock leaves whose clock pins read over this many ps at TT on the last
# buffering round's extraction get the tree's non-default rule and are routed
# again (flow/eco_clock.tcl). Sign-off allows 60 ps at TT; 5 ps is kept for
# the difference between the flow's extraction and the sign-off's. Only the
# top sets it: one of its registers sits in the channel under a bank and is
# clocked over the bank (runs record route_top_9). The ECO revision keeps the
# base revision's wires, so it never runs the stage.
CLOCK_NDR_SLEW_wue_top = 55
CLOCK_NDR_SLEW = $(if $(filter eco,$(REVISION)),,$(CLOCK_NDR_SLEW_$(LEVEL)))
export CLOCK_NDR_SLEW

# Buffering and hold ECO on the routed database (flow/eco_route.tcl)
# Slow edges are buffered to 150 ps, 10 ps inside the 160 ps limit, for the
# extraction of the new wires. Hold is repaired at FF in both modes to the
# margin, which covers the 4 to 6 ps that a partition's hold reads worse in
# flat timing than alone; an empty margin repairs no hold.
# The top buffers to 135 ps: one net that it buffered at 150 ps read 164.1 ps
# once its new wire was extracted (runs record route_top_5).
ECO_SLEW_LIMIT_wue_top = 135
ECO_SLEW_LIMIT_BASE = $(or $(ECO_SLEW_LIMIT_$(LEVEL)),150)
ECO_HOLD_MARGIN = 6
# The rounds after the first judge the nets that the repair made on their
# extracted wires, and repair only pins over 155 ps: 5 ps below the limit
# for the sign-off's own extraction. The top's first round had put a BUFx2
# beside the driver of a 111 um net, which read 239.7 ps at sign-off (runs
# record route_top_6). A round that finds no such pin changes nothing.
# Every round resizes a slow net's driver first, judged on the net's own
# extracted wire, and buffers only what no size mends: on the top each
# round's buffers had made new nets again, 24, then 6, then 1 (runs record
# route_top_7).
ECO_SLEW_CHECK_BASE = 155
ECO_ROUTE_ROUNDS = 4
# A slow net that no driver size mends, with a load at least this far (um,
# Manhattan) from its driver, gets a buffer halfway along: the ingress's
# slow repeater nets reach loads 45 to 75 um away (runs record eco_route_3).
ECO_SPLIT_DISTANCE = 30
# Every signal net whose route guides come within this many um of a
# violation that the router left is routed again with the nets that the
# violation names (runs record route_bank_5).
ECO_DRC_REACH = 2
# The nets of unchanged cells up to this many um beside a new, moved or
# resized cell in its row are routed again, for the pin access points that
# the new neighbour may take. The router's stop on a pin without access
# (DRT-1231) is handled apart: that pin's net loses its wire and the
# router starts again.
ECO_NEIGHBOUR_REACH_BASE = 0.3

# ECO revision (REVISION=eco)
# The same stage runs on the base revision's routed database, with fill
# removed, against the ECO revision's 10 ps hold uncertainty and 120 ps
# transition limit. The margins below the limit are those of the base
# revision. The clock tree stays as built, so no port register is delayed.
ECO_SLEW_LIMIT_REVISION_wue_top = 95
ECO_SLEW_LIMIT_REVISION = $(or $(ECO_SLEW_LIMIT_REVISION_$(LEVEL)),110)
ECO_SLEW_CHECK_REVISION = 115
# The ingress's revision routes no neighbour again: its first round
# resized 557 drivers and split 155 nets in its crowded area, and of the
# 5,799 nets it routed again 4,541 were neighbours; after 16 passes in
# about 2 h 40 min the router still left 689 violations, and 2,073 of the
# 2,117 after its ninth pass lay within x 40 to 80 um and y 100 to 160 um
# (runs record eco_revision_ingress_1). Without them the round routes
# 2,078 nets, but its router's violations fall at much the same rate, in
# the same area (runs record eco_revision_ingress_2).
ECO_NEIGHBOUR_REACH_REVISION_wue_ingress = 0
# With the slow drivers swapped to SLVT first, the ingress revision's first
# round still left its router stalled at 250 to 330 violations, nearly all
# in a 20 x 10 um box of pin-dense logic (891 cells, 58% of the area, 1,510
# nets with a pin there), whose wires stood fixed around the nets that the
# round routed again (runs records eco_revision_ingress_3 and 4). The start
# of that revision removes the wires of every signal net with a pin in this
# box (x0 y0 x1 y1, um), and the first round's router lays them out anew;
# no other level sets it.
ECO_START_CLEAR_BOX_wue_ingress = 48 128 72 142
ECO_START_CLEAR_BOX = $(if $(filter eco,$(REVISION)),$(ECO_START_CLEAR_BOX_$(LEVEL)))
export ECO_START_CLEAR_BOX
# With that box laid out anew, the first round's router fell to 33
# violations after 30 passes and to 21 after 40, in eight spots at x 55 to
# 60 um, y 130 to 138 um, five of them against VDD or VSS shapes; there it
# stayed while its passes grew to 20 minutes, and the round wrote no
# database within a session (runs record eco_revision_ingress_6). The revision's rounds there end the router
# after 30 passes; the next round routes again the nets near what is left.
ECO_DR_END_ITER_REVISION_wue_ingress = 30
ECO_DR_END_ITER = $(if $(filter eco,$(REVISION)),$(ECO_DR_END_ITER_REVISION_$(LEVEL)))
export ECO_DR_END_ITER
ECO_NEIGHBOUR_REACH_REVISION = $(or $(ECO_NEIGHBOUR_REACH_REVISION_$(LEVEL)),$(ECO_NEIGHBOUR_REACH_BASE))
ECO_NEIGHBOUR_REACH = $(if $(filter eco,$(REVISION)),$(ECO_NEIGHBOUR_REACH_REVISION),$(ECO_NEIGHBOUR_REACH_BASE))
ECO_SLEW_LIMIT = $(if $(filter eco,$(REVISION)),$(ECO_SLEW_LIMIT_REVISION),$(ECO_SLEW_LIMIT_BASE))
ECO_SLEW_CHECK = $(if $(filter eco,$(REVISION)),$(ECO_SLEW_CHECK_REVISION),$(ECO_SLEW_CHECK_BASE))
export ECO_SLEW_LIMIT ECO_SLEW_CHECK ECO_HOLD_MARGIN ECO_SPLIT_DISTANCE ECO_DRC_REACH ECO_NEIGHBOUR_REACH
# A level may skip the stage with ECO_ROUTE_<level> = 0. No level does now:
# the ingress had skipped it while its router's violations fell only from
# 11,130 to 2,278 in nine passes around 93 slew buffers (runs record
# eco_route_2); with slow nets split and its crowded area placed at 45%,
# its rounds end clean (runs record eco_route_4).
ECO_ROUTE_wue_ingress = 1
ECO_ROUTE = $(or $(ECO_ROUTE_$(LEVEL)),1)

# Routing
TOP_LAYER_wue_bank = M5
TOP_LAYER_wue_ingress = M5
TOP_LAYER_wue_top = M7

# Settings of the level in hand
MACRO_LEFS = $(MACRO_LEFS_$(LEVEL))
MACRO_LIBS = $(MACRO_LIBS_$(LEVEL))
BLOCKS = $(BLOCKS_$(LEVEL))
BLOCK_LEFS = $(foreach block,$(BLOCKS),$(BUILD_ROOT)/$(block)$(REVISION_SUFFIX)/views/$(block).lef)
BLOCK_GDS = $(foreach block,$(BLOCKS),$(BUILD_ROOT)/$(block)$(REVISION_SUFFIX)/6_final.gds)
block_libs = $(foreach block,$(BLOCKS),$(BUILD_ROOT)/$(block)$(REVISION_SUFFIX)/views/$(block).$(1).lib)
BLOCK_LIBS_SS = $(call block_libs,SS)
BLOCK_LIBS_TT = $(call block_libs,TT)
BLOCK_LIBS_FF = $(call block_libs,FF)
SYNTH_BLACKBOXES = $(SYNTH_BLACKBOXES_$(LEVEL))
SYNTH_MAP_APART = $(SYNTH_MAP_APART_$(LEVEL))
export SYNTH_MAP_APART
UTILIZATION = $(UTILIZATION_$(LEVEL))
DIE_AREA = $(DIE_AREA_$(LEVEL))
TOP_LAYER = $(TOP_LAYER_$(LEVEL))

# Partition views and the top
# Views are written from the routed partitions. VIEW_STAGE_LEVEL names an
# earlier checkpoint (4_place or 5_cts) while a partition is not routed yet.
VIEW_STAGE = $(or $(VIEW_STAGE_$(LEVEL)),6_final)
VIEW_CORNERS = SS TT FF
TOP_CHANNEL_X = 6.048
TOP_CHANNEL_Y = 6.48
TOP_STRIP_UTILIZATION = 50
export VIEW_STAGE TOP_CHANNEL_X TOP_CHANNEL_Y TOP_STRIP_UTILIZATION
