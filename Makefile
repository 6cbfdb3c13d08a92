# Parotia-WUE build

LEVEL ?= wue_bank
LEVELS = wue_bank wue_ingress wue_top

include flow/settings.mk

BUILD_ROOT ?= build

# Revision: base, or eco for the hold and transition ECO on the base revision's
# routed database, built in a folder of its own with its own constraints
REVISION ?= base
REVISION_SUFFIX = $(if $(filter eco,$(REVISION)),_eco)
BASE_BUILD = $(BUILD_ROOT)/$(LEVEL)
BUILD = $(BASE_BUILD)$(REVISION_SUFFIX)
LOGS = $(BUILD)/logs
REPORTS = $(BUILD)/reports
STAMPS = $(BUILD)/stamps
STAMP = scripts/stamp.sh
CHECK_SDC_LOG = scripts/check_sdc_log.sh

RTL_FILES = $(sort $(RTL_FILES_$(LEVEL)))
SDC_FUNC = sdc/$(LEVEL)$(REVISION_SUFFIX).func.sdc
SDC_SHIFT = sdc/$(LEVEL)$(REVISION_SUFFIX).shift.sdc

# Every OpenROAD stage reads the kit through flow/platform.tcl
OPENROAD_RUN = $(OPENROAD) -exit -no_init -threads $(THREADS)
PLATFORM_INPUTS = flow/platform.tcl flow/settings.mk

# Yosys's abc hangs where TMPDIR is long and TERM is unset
export TMPDIR = /tmp
export TERM = xterm

export LEVEL THREADS FLOW_HOME PLATFORM_DIR BUILD_ROOT BUILD LOGS REPORTS
export TECH_LEF CELL_LEFS MACRO_LEFS BLOCK_LEFS BLOCK_GDS PYTHON_EXE
export LIB_FILES_SS LIB_FILES_TT LIB_FILES_FF MACRO_LIBS RAM_LIB
export BLOCK_LIBS_SS BLOCK_LIBS_TT BLOCK_LIBS_FF
export VT_LIST DONT_USE CLOCK_PERIOD CLOCK_GATE_MIN_FLOPS SYNTH_BLACKBOXES
export RTL_FILES SDC_FUNC SDC_SHIFT UTILIZATION DIE_AREA TOP_LAYER

.DELETE_ON_ERROR:
.PHONY: FORCE synth synth-timing model bench signoff ci clean
FORCE:

# Synthesis
synth: $(BUILD)/1_synth.v

$(STAMPS)/synth: FORCE
	@$(STAMP) $@ -v "VT_LIST=$(VT_LIST)" -v "DONT_USE=$(DONT_USE)" \
	    -v "CLOCK_PERIOD=$(CLOCK_PERIOD)" -v "CLOCK_GATE_MIN_FLOPS=$(CLOCK_GATE_MIN_FLOPS)" \
	    -v "SYNTH_MAP_APART=$(SYNTH_MAP_APART)" -v "SYNTH_BLACKBOXES=$(SYNTH_BLACKBOXES)" \
	    flow/synth.tcl $(RTL_FILES)

$(BUILD)/1_synth.v: $(STAMPS)/synth
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "$(LEVEL): synthesis, log in $(LOGS)/1_synth.log"
	@$(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@grep "^summary" $(BUILD)/1_synth.stat

# Timing of the synthesized netlist at SS
synth-timing: $(REPORTS)/1_synth_timing.rpt

$(STAMPS)/synth_timing: $(BUILD)/1_synth.v FORCE
	@$(STAMP) $@ flow/synth_timing.tcl $(PLATFORM_INPUTS) $(SDC_FUNC) $(BUILD)/1_synth.v

$(REPORTS)/1_synth_timing.rpt: $(STAMPS)/synth_timing
	@echo "$(LEVEL): timing of the synthesized netlist, log in $(LOGS)/1_synth_timing.log"
	@$(OPENROAD_RUN) flow/synth_timing.tcl > $(LOGS)/1_synth_timing.log 2>&1 || { tail -20 $(LOGS)/1_synth_timing.log; exit 1; }
	@$(CHECK_SDC_LOG) $(LOGS)/1_synth_timing.log
	@grep -E "^(worst slack|tns)" $@

# Physical stages
-include flow/physical.mk
-include flow/checks.mk
-include flow/hierarchy.mk

# Stages of one level, as LEVEL-STAGE
STAGES = synth synth-timing floorplan pdn place cts route finish views
LEVEL_TARGETS = $(foreach level,$(LEVELS),$(addprefix $(level)-,$(STAGES)))
.PHONY: $(LEVEL_TARGETS)
$(LEVEL_TARGETS):
	@$(MAKE) --no-print-directory $(patsubst $(firstword $(subst -, ,$@))-%,%,$@) LEVEL=$(firstword $(subst -, ,$@))

# Models and testbench
model:
	model/murphi/run_models.sh

bench:
	tests/run_bench.sh

# Checks of every landing
ci:
	THREADS=$(THREADS) scripts/ci.sh

# Sign-off of every level, from synthesis to GDS
signoff:
	THREADS=$(THREADS) scripts/signoff.sh

clean:
	rm -rf $(BUILD)
