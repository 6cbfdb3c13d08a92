# Physical stages

FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/floorplan_$(subst wue_,,$(LEVEL)).tcl flow/scan_replace.tcl flow/platform.tcl
PLACE_SCRIPTS = flow/place.tcl flow/scan_stitch.tcl flow/libraries.tcl flow/routing_layers.tcl
# Settings that the physical stages read, stamped by value so that editing
# an unrelated line of the settings or of this file reruns nothing
# Only the levels that skip setup repair stamp that setting.
SETUP_REPAIR_STAMP = $(if $(filter 0,$(SETUP_REPAIR)),-v "SETUP_REPAIR=0")
PLACE_ROUTABILITY_STAMP = $(if $(filter 1,$(PLACE_ROUTABILITY)),-v "PLACE_ROUTABILITY=1")
GRT_REPAIR_DESIGN_STAMP = $(if $(filter 0,$(GRT_REPAIR_DESIGN)),-v "GRT_REPAIR_DESIGN=0")
UPPER_LAYER_ROOM_STAMP = $(if $(UPPER_LAYER_ROOM),-v "UPPER_LAYER_ROOM=$(UPPER_LAYER_ROOM)")
REPAIR_SLEW_MARGIN_STAMP = $(if $(REPAIR_SLEW_MARGIN),-v "REPAIR_SLEW_MARGIN=$(REPAIR_SLEW_MARGIN)")
ECO_DR_END_ITER_STAMP = $(if $(ECO_DR_END_ITER),-v "ECO_DR_END_ITER=$(ECO_DR_END_ITER)")
GRT_CROWDED_STAMP = $(if $(GRT_CROWDED_ROOM),-v "GRT_CROWDED_REGION=$(GRT_CROWDED_REGION)" -v "GRT_CROWDED_ROOM=$(GRT_CROWDED_ROOM)")
CLOCK_ROOT_WIRE_STAMP = $(if $(CLOCK_ROOT_WIRE),-v "CLOCK_ROOT_WIRE=$(CLOCK_ROOT_WIRE)")
PLACE_CROWDED_STAMP = $(if $(PLACE_CROWDED_DENSITY),-v "PLACE_CROWDED_DENSITY=$(PLACE_CROWDED_DENSITY)" -v "GRT_CROWDED_REGION=$(GRT_CROWDED_REGION)")
PORT_REGISTER_WINDOW_STAMP = $(if $(PORT_REGISTER_WINDOW),-v "PORT_REGISTER_WINDOW=$(PORT_REGISTER_WINDOW)")
PLACE_PADDING_STAMP = $(if $(filter-out 0,$(PLACE_PADDING)),-v "PLACE_PADDING=$(PLACE_PADDING)")
PHYSICAL_SETTINGS = -v "VT_LIST=$(VT_LIST)" -v "DONT_USE=$(DONT_USE)" -v "TOP_LAYER=$(TOP_LAYER)" \
    -v "UTILIZATION=$(UTILIZATION)" -v "DIE_AREA=$(DIE_AREA)" -v "PLACE_DENSITY=$(PLACE_DENSITY)" \
    -v "TOP_FLOORPLAN=$(TOP_CHANNEL_X) $(TOP_CHANNEL_Y) $(TOP_STRIP_UTILIZATION)"
BLOCK_VIEWS = $(BLOCK_LEFS) $(BLOCK_LIBS_SS)

# The ingress column is as tall as two bank rows
FLOORPLAN_NEIGHBOURS_wue_ingress = build/wue_bank/2_floorplan.odb
FLOORPLAN_NEIGHBOURS = $(FLOORPLAN_NEIGHBOURS_$(LEVEL))

.PHONY: floorplan pdn place global-place cts global-route route eco eco-route eco-clock finish views check-floorplan layout-png ci-flow

# Floorplan, macros, pins, taps and scan flops
floorplan: $(BUILD)/2_floorplan.odb

$(STAMPS)/floorplan: $(BUILD)/1_synth.v $(FLOORPLAN_NEIGHBOURS) $(BLOCK_VIEWS) FORCE
	@$(STAMP) $@ $(FLOORPLAN_SCRIPTS) $(PHYSICAL_SETTINGS) $(BUILD)/1_synth.v \
	    $(FLOORPLAN_NEIGHBOURS) $(BLOCK_VIEWS)

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "$(LEVEL): floorplan, log in $(LOGS)/2_floorplan.log"
	@$(OPENROAD_RUN) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || { tail -20 $(LOGS)/2_floorplan.log; exit 1; }
	@grep -E "^(floorplan|scan replacement):" $(LOGS)/2_floorplan.log

# Power grid
pdn: $(BUILD)/3_pdn.odb

$(STAMPS)/pdn: $(BUILD)/2_floorplan.odb FORCE
	@$(STAMP) $@ flow/pdn.tcl $(PHYSICAL_SETTINGS) $(BUILD)/2_floorplan.odb

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn
	@echo "$(LEVEL): power grid, log in $(LOGS)/3_pdn.log"
	@$(OPENROAD_RUN) flow/pdn.tcl > $(LOGS)/3_pdn.log 2>&1 || { tail -20 $(LOGS)/3_pdn.log; exit 1; }
	@grep -E "PSM-0040|PSM-00[0-9][0-9].*(unconnected|not connected)" $(LOGS)/3_pdn.log

# Global placement and scan stitching, the part that CI runs
global-place: $(BUILD)/4_1_global.odb

$(STAMPS)/global_place: $(BUILD)/3_pdn.odb FORCE
	@$(STAMP) $@ $(PLACE_SCRIPTS) $(PHYSICAL_SETTINGS) $(PLACE_ROUTABILITY_STAMP) $(PLACE_CROWDED_STAMP) $(UPPER_LAYER_ROOM_STAMP) $(SDC_FUNC) $(BUILD)/3_pdn.odb $(BLOCK_LIBS_SS)

$(BUILD)/4_1_global.odb: $(STAMPS)/global_place
	@echo "$(LEVEL): global placement, log in $(LOGS)/4_1_global.log"
	@STOP_AFTER_GLOBAL=1 $(OPENROAD_RUN) flow/place.tcl > $(LOGS)/4_1_global.log 2>&1 || { grep -E "FAIL|Error" $(LOGS)/4_1_global.log; exit 1; }
	@grep -E "^scan stitching:" $(LOGS)/4_1_global.log

# Whole placement with repair at the slow corner
place: $(BUILD)/4_place.odb

$(STAMPS)/place: $(BUILD)/3_pdn.odb FORCE
	@$(STAMP) $@ $(PLACE_SCRIPTS) $(PHYSICAL_SETTINGS) $(PLACE_ROUTABILITY_STAMP) $(PLACE_CROWDED_STAMP) $(UPPER_LAYER_ROOM_STAMP) $(PLACE_PADDING_STAMP) $(SDC_FUNC) $(BUILD)/3_pdn.odb $(BLOCK_LIBS_SS)

$(BUILD)/4_place.odb: $(STAMPS)/place
	@echo "$(LEVEL): placement, log in $(LOGS)/4_place.log"
	@$(OPENROAD_RUN) flow/place.tcl > $(LOGS)/4_place.log 2>&1 || { grep -E "FAIL|Error" $(LOGS)/4_place.log; exit 1; }
	@grep -E "^(Design area|worst slack|tns)" $(LOGS)/4_place.log
	@$(MAKE) --no-print-directory layout-png

# Clock tree with setup and hold repair
cts: $(BUILD)/5_cts.odb

$(STAMPS)/cts: $(BUILD)/4_place.odb FORCE
	@$(STAMP) $@ $(SETUP_REPAIR_STAMP) $(REPAIR_SLEW_MARGIN_STAMP) $(CLOCK_ROOT_WIRE_STAMP) $(PORT_REGISTER_WINDOW_STAMP) $(PLACE_PADDING_STAMP) flow/cts.tcl flow/port_registers.tcl flow/clock_balance.tcl flow/modes.tcl flow/libraries.tcl $(PHYSICAL_SETTINGS) $(SDC_FUNC) $(SDC_SHIFT) \
	    $(BUILD)/4_place.odb $(BLOCK_LIBS_SS) $(BLOCK_LIBS_FF)

$(BUILD)/5_cts.odb: $(STAMPS)/cts
	@echo "$(LEVEL): clock tree, log in $(LOGS)/5_cts.log"
	@$(OPENROAD_RUN) flow/cts.tcl > $(LOGS)/5_cts.log 2>&1 || { grep -E "FAIL|Error" $(LOGS)/5_cts.log; exit 1; }
	@grep -E "^(cts:|Design area|worst slack|tns)" $(LOGS)/5_cts.log

# Global routing with repair
global-route: $(BUILD)/6_1_grt.odb

$(STAMPS)/global_route: $(BUILD)/5_cts.odb FORCE
	@$(STAMP) $@ $(SETUP_REPAIR_STAMP) $(GRT_REPAIR_DESIGN_STAMP) $(UPPER_LAYER_ROOM_STAMP) $(GRT_CROWDED_STAMP) $(REPAIR_SLEW_MARGIN_STAMP) $(PLACE_PADDING_STAMP) flow/global_route.tcl flow/routing_layers.tcl flow/modes.tcl flow/libraries.tcl $(PHYSICAL_SETTINGS) $(SDC_FUNC) $(SDC_SHIFT) \
	    $(BUILD)/5_cts.odb $(BLOCK_LIBS_SS) $(BLOCK_LIBS_FF)

$(BUILD)/6_1_grt.odb: $(STAMPS)/global_route
	@echo "$(LEVEL): global routing, log in $(LOGS)/6_1_grt.log"
	@$(OPENROAD_RUN) flow/global_route.tcl > $(LOGS)/6_1_grt.log 2>&1 || { grep -E "FAIL|Error" $(LOGS)/6_1_grt.log; exit 1; }
	@grep -E "^(Design area|worst slack|tns)|GRT-0018" $(LOGS)/6_1_grt.log

# Detailed routing
route: $(BUILD)/6_2_route.odb

$(STAMPS)/route: $(BUILD)/6_1_grt.odb FORCE
	@$(STAMP) $@ flow/detail_route.tcl $(PHYSICAL_SETTINGS) $(BUILD)/6_1_grt.odb

$(BUILD)/6_2_route.odb: $(STAMPS)/route
	@echo "$(LEVEL): detailed routing, log in $(LOGS)/6_2_route.log"
	@$(OPENROAD_RUN) flow/detail_route.tcl > $(LOGS)/6_2_route.log 2>&1 || { grep -E "FAIL|Error" $(LOGS)/6_2_route.log; exit 1; }
	@grep -E "DRT-0199|Total wire length" $(LOGS)/6_2_route.log | tail -3

# Transition ECO on the routed database
eco: $(BUILD)/6_3_eco.odb

ifeq ($(REVISION),eco)
# The ECO revision starts from the base revision's final database
$(STAMPS)/eco: $(BASE_BUILD)/6_final.odb FORCE
	@$(STAMP) $@ flow/eco_start.tcl flow/slew.tcl flow/modes.tcl flow/libraries.tcl $(PHYSICAL_SETTINGS) \
	    -v ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT) -v "ECO_START_CLEAR_BOX=$(ECO_START_CLEAR_BOX)" $(SDC_SHIFT) $(BLOCK_LIBS_SS) $(BLOCK_LIBS_FF) $(BASE_BUILD)/6_final.odb

$(BUILD)/6_3_eco.odb: $(STAMPS)/eco
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "$(LEVEL): start of the ECO revision, log in $(LOGS)/6_3_eco.log"
	@ECO_START_STEP=find ECO_BASE_DB=$(BASE_BUILD)/6_final.odb $(OPENROAD_RUN) flow/eco_start.tcl > $(LOGS)/6_3_eco.log 2>&1 || { grep -E "FAIL|Error" $(LOGS)/6_3_eco.log; exit 1; }
	@ECO_START_STEP=apply $(OPENROAD_RUN) flow/eco_start.tcl >> $(LOGS)/6_3_eco.log 2>&1 || { grep -E "FAIL|Error" $(LOGS)/6_3_eco.log; exit 1; }
	@rm -f $(BUILD)/6_3_eco_unswapped.odb
	@grep -E "^eco_start:" $(LOGS)/6_3_eco.log
else
$(STAMPS)/eco: $(BUILD)/6_2_route.odb FORCE
	@$(STAMP) $@ flow/eco.tcl flow/eco_apply.tcl flow/slew.tcl flow/modes.tcl flow/libraries.tcl $(PHYSICAL_SETTINGS) \
	    $(SDC_FUNC) $(SDC_SHIFT) $(BUILD)/6_2_route.odb $(BLOCK_LIBS_SS) $(BLOCK_LIBS_FF)

$(BUILD)/6_3_eco.odb: $(STAMPS)/eco
	@echo "$(LEVEL): transition ECO, log in $(LOGS)/6_3_eco.log"
	@$(OPENROAD_RUN) flow/eco.tcl > $(LOGS)/6_3_eco.log 2>&1 || { grep -E "FAIL|Error" $(LOGS)/6_3_eco.log; exit 1; }
	@$(OPENROAD_RUN) flow/eco_apply.tcl >> $(LOGS)/6_3_eco.log 2>&1 || { grep -E "FAIL|Error" $(LOGS)/6_3_eco.log; exit 1; }
	@grep -E "^eco:|^(Design area|worst slack|tns)" $(LOGS)/6_3_eco.log | tail -12
endif

# Buffering and hold ECO with incremental routing, in rounds
# Each round after the first repairs on the extraction of the round before it
# (flow/eco_route.tcl); a round that finds no pin to repair writes its
# database unchanged.
eco-route: $(BUILD)/6_4_eco.odb

ECO_ROUND_LIST = $(shell seq 1 $(ECO_ROUTE_ROUNDS))
eco_round_input = $(if $(filter 1,$(1)),$(BUILD)/6_3_eco.odb,$(BUILD)/6_4_eco_$(shell expr $(1) - 1).odb $(BUILD)/6_4_eco_$(shell expr $(1) - 1).spef)

define eco_round_rules
$$(STAMPS)/eco_route_$(1): $(call eco_round_input,$(1)) FORCE
	@$$(STAMP) $$@ flow/eco_route.tcl $$(if $$(PORT_REGISTER_WINDOW),flow/port_registers.tcl) $$(PORT_REGISTER_WINDOW_STAMP) flow/slew.tcl flow/routing_layers.tcl flow/modes.tcl flow/libraries.tcl $$(PHYSICAL_SETTINGS) $$(GRT_CROWDED_STAMP) $$(ECO_DR_END_ITER_STAMP) \
	    -v ECO_SLEW_LIMIT=$$(ECO_SLEW_LIMIT) -v ECO_SLEW_CHECK=$$(ECO_SLEW_CHECK) -v ECO_HOLD_MARGIN=$$(ECO_HOLD_MARGIN) -v ECO_SPLIT_DISTANCE=$$(ECO_SPLIT_DISTANCE) -v ECO_DRC_REACH=$$(ECO_DRC_REACH) -v ECO_NEIGHBOUR_REACH=$$(ECO_NEIGHBOUR_REACH) \
	    $$(SDC_FUNC) $$(SDC_SHIFT) $(call eco_round_input,$(1)) $$(BLOCK_LIBS_SS) $$(BLOCK_LIBS_FF)

$$(BUILD)/6_4_eco_$(1).odb: $$(STAMPS)/eco_route_$(1)
	@echo "$$(LEVEL): buffering and hold ECO, round $(1), log in $$(LOGS)/6_4_eco_route_$(1).log"
	@# A round that routes nothing writes no violation report, and the next
	@# round reads this round's: a report left by an earlier run must not stand
	@# in for it (on the bank, round 4 routed 59 nets again round a short that
	@# an earlier run's round 3 had reported, runs record route_bank_5).
	@rm -f $$(REPORTS)/6_4_eco_route_drc_$(1).rpt $$(REPORTS)/6_4_eco_route_drc_$(1).rpt-*.rpt
	@ECO_ROUND=$(1) $$(OPENROAD_RUN) flow/eco_route.tcl > $$(LOGS)/6_4_eco_route_$(1).log 2>&1 || { grep -E "FAIL|Error" $$(LOGS)/6_4_eco_route_$(1).log; exit 1; }
	@grep -E "^eco_route:|^(Design area|worst slack|tns)|DRT-0199" $$(LOGS)/6_4_eco_route_$(1).log | tail -12

$$(STAMPS)/eco_extract_$(1): $$(BUILD)/6_4_eco_$(1).odb FORCE
	@$$(STAMP) $$@ flow/eco_extract.tcl flow/modes.tcl flow/libraries.tcl -v ECO_SLEW_CHECK=$$(ECO_SLEW_CHECK) \
	    $$(SDC_SHIFT) $$(BUILD)/6_4_eco_$(1).odb $$(BLOCK_LIBS_SS)

$$(BUILD)/6_4_eco_$(1).spef: $$(STAMPS)/eco_extract_$(1)
	@echo "$$(LEVEL): extraction of ECO round $(1), log in $$(LOGS)/6_4_eco_extract_$(1).log"
	@ECO_ROUND=$(1) $$(OPENROAD_RUN) flow/eco_extract.tcl > $$(LOGS)/6_4_eco_extract_$(1).log 2>&1 || { grep -E "FAIL|Error" $$(LOGS)/6_4_eco_extract_$(1).log; exit 1; }
	@grep -E "^eco_extract:" $$(LOGS)/6_4_eco_extract_$(1).log
endef
$(foreach round,$(ECO_ROUND_LIST),$(eval $(call eco_round_rules,$(round))))

$(BUILD)/6_4_eco.odb: $(BUILD)/6_4_eco_$(ECO_ROUTE_ROUNDS).odb
	@cp $< $@.new && mv $@.new $@
	@echo "$(LEVEL): buffering and hold ECO, $(ECO_ROUTE_ROUNDS) rounds, $@ written"

# Clock leaf ECO: a level with CLOCK_NDR_SLEW set gives its slow clock
# leaves the tree's non-default rule and routes them again (flow/eco_clock.tcl)
eco-clock: $(BUILD)/6_5_clock.odb

$(STAMPS)/eco_clock: $(BUILD)/6_4_eco.odb $(BUILD)/6_4_eco_$(ECO_ROUTE_ROUNDS).spef FORCE
	@$(STAMP) $@ flow/eco_clock.tcl flow/routing_layers.tcl flow/modes.tcl flow/libraries.tcl $(PHYSICAL_SETTINGS) \
	    -v CLOCK_NDR_SLEW=$(CLOCK_NDR_SLEW) $(SDC_FUNC) $(BUILD)/6_4_eco.odb $(BUILD)/6_4_eco_$(ECO_ROUTE_ROUNDS).spef $(BLOCK_LIBS_TT)

$(BUILD)/6_5_clock.odb: $(STAMPS)/eco_clock
	@echo "$(LEVEL): clock leaf ECO, log in $(LOGS)/6_5_clock.log"
	@CLOCK_SPEF=$(BUILD)/6_4_eco_$(ECO_ROUTE_ROUNDS).spef $(OPENROAD_RUN) flow/eco_clock.tcl > $(LOGS)/6_5_clock.log 2>&1 || { grep -E "FAIL|Error" $(LOGS)/6_5_clock.log; exit 1; }
	@grep -E "^eco_clock:|DRT-0199" $(LOGS)/6_5_clock.log | tail -12

# Fill, netlist, parasitics and GDS
finish: $(BUILD)/6_final.gds

# A level with ECO_ROUTE=0 finishes from the swaps of the ECO alone, and one
# with CLOCK_NDR_SLEW set from the clock leaf ECO.
FINISH_DB = $(BUILD)/$(if $(filter 0,$(ECO_ROUTE)),6_3_eco.odb,$(if $(CLOCK_NDR_SLEW),6_5_clock.odb,6_4_eco.odb))
export FINISH_DB

$(STAMPS)/finish: $(FINISH_DB) FORCE
	@$(STAMP) $@ flow/finish.tcl flow/modes.tcl flow/libraries.tcl scripts/write_gds.py $(PHYSICAL_SETTINGS) \
	    $(SDC_FUNC) $(FINISH_DB) $(BLOCK_GDS) $(BLOCK_LIBS_SS)

$(BUILD)/6_final.gds: $(STAMPS)/finish
	@echo "$(LEVEL): fill and parasitics, log in $(LOGS)/6_finish.log"
	@$(OPENROAD_RUN) flow/finish.tcl > $(LOGS)/6_finish.log 2>&1 || { grep -E "FAIL|Error" $(LOGS)/6_finish.log; exit 1; }
	@grep -E "^(finish:|Design area|worst slack|tns)" $(LOGS)/6_finish.log
	@echo "$(LEVEL): GDS, log in $(LOGS)/6_gds.log"
	@$(PYTHON_EXE) scripts/write_gds.py > $(LOGS)/6_gds.log 2>&1 || { tail -20 $(LOGS)/6_gds.log; exit 1; }
	@grep "^gds: PASS" $(LOGS)/6_gds.log
	@$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/6_final.gds $(BUILD)/$(LEVEL)_final.png

$(BUILD)/6_final.odb $(BUILD)/6_final.spef $(BUILD)/6_final.v $(BUILD)/6_final.def: $(BUILD)/6_final.gds ;

# Views of a partition for the top
# Each view runs in a session of its own, so make -j4 writes them side by side on one thread each.
OPENROAD_VIEW = $(OPENROAD) -exit -no_init -threads 1
VIEW_SOURCE = $(BUILD)/$(VIEW_STAGE).odb $(if $(filter 6_final,$(VIEW_STAGE)),$(BUILD)/6_final.spef)
VIEW_FILES = $(BUILD)/views/$(LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/$(LEVEL).$(corner).lib)

views: $(VIEW_FILES)

$(STAMPS)/views_LEF: $(VIEW_SOURCE) FORCE
	@$(STAMP) $@ -v "VIEW_STAGE=$(VIEW_STAGE)" flow/views.tcl $(VIEW_SOURCE)

# Keep the corner stamps, which make would otherwise delete as intermediate files
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(STAMPS)/views_$(corner))

$(STAMPS)/views_%: $(VIEW_SOURCE) FORCE
	@$(STAMP) $@ -v "VIEW_STAGE=$(VIEW_STAGE)" flow/views.tcl flow/libraries.tcl $(PHYSICAL_SETTINGS) $(SDC_FUNC) $(VIEW_SOURCE)

$(BUILD)/views/$(LEVEL).lef: $(STAMPS)/views_LEF
	@mkdir -p $(LOGS)
	@echo "$(LEVEL): abstract, log in $(LOGS)/views_LEF.log"
	@VIEW=LEF $(OPENROAD_VIEW) flow/views.tcl > $(LOGS)/views_LEF.log 2>&1 || { tail -20 $(LOGS)/views_LEF.log; exit 1; }
	@grep "^views:" $(LOGS)/views_LEF.log

$(BUILD)/views/$(LEVEL).%.lib: $(STAMPS)/views_%
	@mkdir -p $(LOGS)
	@echo "$(LEVEL): $* timing model, log in $(LOGS)/views_$*.log"
	@VIEW=$* $(OPENROAD_VIEW) flow/views.tcl > $(LOGS)/views_$*.log 2>&1 || { tail -20 $(LOGS)/views_$*.log; exit 1; }
	@$(CHECK_SDC_LOG) $(LOGS)/views_$*.log
	@grep "^views:" $(LOGS)/views_$*.log

# Build the partitions' views ahead of the top
# The recursive make decides by the partition's own stamps whether its views are stale.
define block_views_rule
$(BUILD_ROOT)/$(1)$(REVISION_SUFFIX)/views/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD_ROOT)/$(1)$(REVISION_SUFFIX)/views/$(1).$(corner).lib) &: FORCE
	@$$(MAKE) --no-print-directory views LEVEL=$(1)
endef
$(foreach block,$(BLOCKS),$(eval $(call block_views_rule,$(block))))

# Floorplan and scan targets of a placed database
CHECK_DB ?= $(firstword $(wildcard $(BUILD)/4_place.odb $(BUILD)/4_1_global.odb))

check-floorplan:
	@echo "$(LEVEL): floorplan check of $(CHECK_DB)"
	@CHECK_DB=$(CHECK_DB) CHAIN_FILE=$(BUILD)/scan_chains.txt $(OPENROAD_RUN) scripts/check_floorplan.tcl

# Layout picture
layout-png:
	@$(PYTHON_EXE) scripts/layout_png.py $(BUILD)/4_place.def $(BUILD)/$(LEVEL)_place.png

# Flow of the main partition through global placement
ci-flow:
	@$(MAKE) --no-print-directory global-place LEVEL=wue_bank
	@$(MAKE) --no-print-directory check-floorplan LEVEL=wue_bank CHECK_DB=build/wue_bank/4_1_global.odb

# Bump feed points of the top for the sign-off's IR drop, written into signoff/
bump-sources:
	@BUMP_FILE=signoff/wue_top.bumps.toml CHECK_DB=$(BUILD_ROOT)/wue_top/3_pdn.odb \
	    $(OPENROAD) -exit -no_init scripts/bump_sources.tcl
