# Checks of the whole hierarchy

FLAT_BUILD = $(BUILD_ROOT)/hierarchy$(REVISION_SUFFIX)
FLAT_REPORTS = $(FLAT_BUILD)/reports
FLAT_LOGS = $(FLAT_BUILD)/logs
FLAT_LEVELS = wue_top wue_bank wue_ingress
FLAT_SESSIONS = SS.func SS.shift FF.func FF.shift
FLAT_STAGE ?= 6_final
FLAT_ESTIMATE ?= 0
FLAT_THREADS ?= 1
SKEW_LIMIT = 100
IDLE_LIMIT_PCT = 15
STA ?= sta

# Netlists and parasitics of each level
# Before the final stage, the netlists are written from the level's database
# into the build folder, and the parasitics are estimated from placement
# only when FLAT_ESTIMATE=1.
# The levels' own files are never prerequisites here, so that these checks
# never start a rebuild of a level. The scripts fail on a missing file.
ifeq ($(FLAT_STAGE),6_final)
flat_netlist = $(BUILD_ROOT)/$(1)$(REVISION_SUFFIX)/6_final.v
flat_spef = $(BUILD_ROOT)/$(1)$(REVISION_SUFFIX)/6_final.spef
FLAT_WRITTEN =
else ifeq ($(FLAT_STAGE),1_synth)
flat_netlist = $(BUILD_ROOT)/$(1)/1_synth.v
flat_spef =
FLAT_WRITTEN =
else
flat_netlist = $(FLAT_BUILD)/$(FLAT_STAGE)/$(1).v
flat_spef = $(if $(filter 1,$(FLAT_ESTIMATE)),$(FLAT_BUILD)/$(FLAT_STAGE)/$(1).spef)
FLAT_WRITTEN = $(foreach level,$(FLAT_LEVELS),$(call flat_netlist,$(level)) $(call flat_spef,$(level)))
endif

# Sessions read the cells and the row memory, never the partitions' views
FLAT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LIBS="$(RAM_LIB)" BLOCK_LIBS_SS= BLOCK_LIBS_TT= BLOCK_LIBS_FF= \
    FLAT_REPORTS=$(FLAT_REPORTS) FLAT_ESTIMATE=$(FLAT_ESTIMATE) SKEW_LIMIT=$(SKEW_LIMIT) \
    $(foreach level,$(FLAT_LEVELS),FLAT_NETLIST_$(level)=$(call flat_netlist,$(level)) FLAT_SPEF_$(level)=$(call flat_spef,$(level)))

.PHONY: flat-netlists flat-timing hierarchy-skew idle-power hierarchy-checks

# Netlist and estimated parasitics of a level's database, rewritten when the database is newer
flat-netlists: $(FLAT_WRITTEN)

$(FLAT_BUILD)/$(FLAT_STAGE)/%.v: FORCE
	@mkdir -p $(@D)
	@test -f $(BUILD_ROOT)/$*/$(FLAT_STAGE).odb || { echo "$*: FAIL no database $(BUILD_ROOT)/$*/$(FLAT_STAGE).odb"; exit 1; }
	@if [ ! $@ -nt $(BUILD_ROOT)/$*/$(FLAT_STAGE).odb ]; then \
	    echo "$*: netlist of $(BUILD_ROOT)/$*/$(FLAT_STAGE).odb"; \
	    printf '%s\n' 'read_db $$::env(FLAT_DB)' \
	        'write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $$::env(FLAT_OUTPUT)' > $(@:.v=.v.tcl); \
	    FLAT_DB=$(BUILD_ROOT)/$*/$(FLAT_STAGE).odb FLAT_OUTPUT=$@ $(OPENROAD) -exit -no_init -threads 1 $(@:.v=.v.tcl) \
	        > $(@:.v=.v.log) 2>&1 || { tail -20 $(@:.v=.v.log); rm -f $@; exit 1; }; \
	fi

$(FLAT_BUILD)/$(FLAT_STAGE)/%.spef: FORCE
	@mkdir -p $(@D)
	@test -f $(BUILD_ROOT)/$*/$(FLAT_STAGE).odb || { echo "$*: FAIL no database $(BUILD_ROOT)/$*/$(FLAT_STAGE).odb"; exit 1; }
	@if [ ! $@ -nt $(BUILD_ROOT)/$*/$(FLAT_STAGE).odb ]; then \
	    echo "$*: parasitics estimated from the placement of $(BUILD_ROOT)/$*/$(FLAT_STAGE).odb"; \
	    printf '%s\n' 'source flow/libraries.tcl' 'read_db $$::env(FLAT_DB)' 'source $$::env(PLATFORM_DIR)/setRC.tcl' \
	        'estimate_parasitics -placement -spef_file $$::env(FLAT_OUTPUT)' > $(@:.spef=.spef.tcl); \
	    CORNER=SS CORNERS=SS $(FLAT_ENV) FLAT_DB=$(BUILD_ROOT)/$*/$(FLAT_STAGE).odb FLAT_OUTPUT=$@ \
	        $(OPENROAD) -exit -no_init -threads 1 $(@:.spef=.spef.tcl) > $(@:.spef=.spef.log) 2>&1 \
	        || { tail -20 $(@:.spef=.spef.log); rm -f $@; exit 1; }; \
	fi

# Flat timing, one corner and mode per session
# The SS functional session also measures the skew. Run the four sessions
# side by side with make -j4, one thread each.
flat_corner = $(word 1,$(subst ., ,$(1)))
flat_mode = $(word 2,$(subst ., ,$(1)))

$(FLAT_REPORTS)/flat_timing.%.rpt: $(FLAT_WRITTEN) FORCE
	@mkdir -p $(FLAT_REPORTS) $(FLAT_LOGS)
	@echo "flat timing $*: log in $(FLAT_LOGS)/flat_timing.$*.log"
	@$(FLAT_ENV) CORNER=$(call flat_corner,$*) CORNERS=$(call flat_corner,$*) FLAT_MODE=$(call flat_mode,$*) \
	    FLAT_SDC=sdc/wue_top$(REVISION_SUFFIX).$(call flat_mode,$*).sdc FLAT_SKEW=$(if $(filter SS.func,$*),1,0) \
	    $(STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(FLAT_LOGS)/flat_timing.$*.log 2>&1 \
	    || { grep -E "^(flat timing|hierarchy skew) .*: FAIL|^Error" $(FLAT_LOGS)/flat_timing.$*.log || tail -20 $(FLAT_LOGS)/flat_timing.$*.log; exit 1; }

flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT_REPORTS)/flat_timing.$(session).rpt)
	@failed=""; \
	for session in $(FLAT_SESSIONS); do \
	    log=$(FLAT_LOGS)/flat_timing.$$session.log; \
	    line=$$(grep "^flat timing [A-Z]* [a-z]*: " $$log | tail -n 1); \
	    echo "$${line:-flat timing $$session: FAIL no summary line in $$log}"; \
	    echo "$$line" | grep -q ": PASS " || failed="$$failed $$session"; \
	done; \
	if [ -n "$$failed" ]; then \
	    echo "flat timing: FAIL at$$failed, reports in $(FLAT_REPORTS)"; exit 1; \
	fi; \
	echo "flat timing: PASS setup and hold at SS and FF in func and shift"

# The skew figure comes from the SS functional session's log
FLAT_SKEW_SUMMARY = line=$$(grep "^hierarchy skew SS func: " $(FLAT_LOGS)/flat_timing.SS.func.log 2>/dev/null | tail -n 1); \
    echo "$${line:-hierarchy skew SS func: FAIL no summary line in $(FLAT_LOGS)/flat_timing.SS.func.log}"; \
    echo "$$line" | grep -q ": PASS "

hierarchy-skew: $(FLAT_REPORTS)/flat_timing.SS.func.rpt
	@$(FLAT_SKEW_SUMMARY)

# Standard-cell power of the workload's idle and sustained segments at TT
idle-power: $(FLAT_WRITTEN)
	@$(FLAT_ENV) LIB_FILES_TT="$(LIB_FILES_TT)" IDLE_LIMIT_PCT=$(IDLE_LIMIT_PCT) POWER_DIR=$(FLAT_BUILD)/power \
	    YOSYS=$(YOSYS) STA=$(STA) scripts/idle_power.sh

# Every check of the hierarchy
hierarchy-checks:
	@failed=""; \
	$(MAKE) --no-print-directory flat-timing || failed="$$failed flat-timing"; \
	{ $(FLAT_SKEW_SUMMARY); } || failed="$$failed hierarchy-skew"; \
	$(MAKE) --no-print-directory idle-power || failed="$$failed idle-power"; \
	if [ -n "$$failed" ]; then \
	    echo "hierarchy checks: FAIL,$$failed failed"; exit 1; \
	fi; \
	echo "hierarchy checks: PASS flat timing, skew within $(SKEW_LIMIT) ps and idle power within $(IDLE_LIMIT_PCT)%"
