# Project's own layout checks

# Routed database and SPEF of the level, unless given
# flow/physical.mk gives CHECK_DB a placed default for its floorplan check, so only a value
# from the command line or the environment is taken here.
check_given = $(filter command line environment,$(origin $(1)))
CHECK_DB_FINAL = $(if $(call check_given,CHECK_DB),$(CHECK_DB),$(BUILD)/6_final.odb)
CHECK_SPEF_FINAL = $(if $(call check_given,CHECK_SPEF),$(CHECK_SPEF),$(BUILD)/6_final.spef)
CHECK_ESTIMATE ?= 0
CHECKS_DIR ?= $(BUILD)/checks
CLOCK_SLEW_LIMIT_TT = 60
PYTHON_EXE ?= python3

CHECK_ENV = LEVEL=$(LEVEL) CHECK_DB=$(CHECK_DB_FINAL) CHECK_SPEF=$(CHECK_SPEF_FINAL) \
    CHECK_ESTIMATE=$(CHECK_ESTIMATE) CHECKS_DIR=$(CHECKS_DIR)
CHECK_OPENROAD = $(OPENROAD) -exit -no_init -threads $(THREADS)

.PHONY: check-scan check-slvt check-hold-area check-clock-slew check-layers check-own

# Scan shift simulation and chain structure
check-scan:
	@mkdir -p $(CHECKS_DIR)
	@echo "$(LEVEL): scan check of $(CHECK_DB_FINAL), files in $(CHECKS_DIR)/scan"
	@$(CHECK_ENV) BLOCKS="$(BLOCKS)" CHAIN_FILE=$(BASE_BUILD)/scan_chains.txt OPENROAD=$(OPENROAD) \
	    YOSYS=$(YOSYS) PYTHON_EXE=$(PYTHON_EXE) scripts/check_scan.sh

# SLVT share of the standard cells
check-slvt:
	@mkdir -p $(CHECKS_DIR)
	@echo "$(LEVEL): SLVT share of $(CHECK_DB_FINAL), log in $(CHECKS_DIR)/slvt.log"
	@$(CHECK_ENV) $(CHECK_OPENROAD) scripts/check_slvt.tcl > $(CHECKS_DIR)/slvt.log 2>&1; \
	    status=$$?; grep "^check_slvt:" $(CHECKS_DIR)/slvt.log || tail -20 $(CHECKS_DIR)/slvt.log; \
	    if [ $$status -ne 0 ] || ! grep -q "^check_slvt: PASS" $(CHECKS_DIR)/slvt.log; then \
	        grep -q "^check_slvt: FAIL" $(CHECKS_DIR)/slvt.log || \
	            echo "check_slvt: FAIL $(LEVEL), the script did not finish (exit status $$status)"; \
	        exit 1; \
	    fi

# Hold buffer area
check-hold-area:
	@mkdir -p $(CHECKS_DIR)
	@echo "$(LEVEL): hold buffer area of $(CHECK_DB_FINAL), log in $(CHECKS_DIR)/hold_area.log"
	@$(CHECK_ENV) $(CHECK_OPENROAD) scripts/check_hold_area.tcl > $(CHECKS_DIR)/hold_area.log 2>&1; \
	    status=$$?; grep "^check_hold_area:" $(CHECKS_DIR)/hold_area.log || tail -20 $(CHECKS_DIR)/hold_area.log; \
	    if [ $$status -ne 0 ] || ! grep -q "^check_hold_area: PASS" $(CHECKS_DIR)/hold_area.log; then \
	        grep -q "^check_hold_area: FAIL" $(CHECKS_DIR)/hold_area.log || \
	            echo "check_hold_area: FAIL $(LEVEL), the script did not finish (exit status $$status)"; \
	        exit 1; \
	    fi

# Clock pin slew, one corner and mode per session
# Only TT is held to the limit. SS and FF are reported, but a session that does not finish fails.
check-clock-slew:
	@mkdir -p $(CHECKS_DIR)
	@echo "$(LEVEL): clock pin slew of $(CHECK_DB_FINAL), logs in $(CHECKS_DIR)/clock_slew_*.log"
	@failed=""; \
	for corner in TT SS FF; do \
	    for mode in func shift; do \
	        log=$(CHECKS_DIR)/clock_slew_$${corner}_$$mode.log; \
	        sdc=$(SDC_FUNC); [ $$mode = shift ] && sdc=$(SDC_SHIFT); \
	        limit=""; [ $$corner = TT ] && limit=$(CLOCK_SLEW_LIMIT_TT); \
	        $(CHECK_ENV) CORNER=$$corner MODE=$$mode MODE_SDC=$$sdc SLEW_LIMIT=$$limit \
	            $(CHECK_OPENROAD) scripts/check_clock_slew.tcl > $$log 2>&1; \
	        status=$$?; \
	        grep "^check_clock_slew:" $$log || tail -20 $$log; \
	        if [ $$status -ne 0 ] || ! grep -q -E "^check_clock_slew: (PASS|INFO)" $$log; then \
	            failed="$$failed $$corner/$$mode"; \
	        fi; \
	    done; \
	done; \
	worst=$$(grep -h -o -E "^check_clock_slew: (PASS|FAIL) $(LEVEL) TT .*, worst [0-9.]+ ps" $(CHECKS_DIR)/clock_slew_TT_*.log | \
	    sed -e "s/.*worst //" | sort -n | tail -n 1); \
	if [ -n "$$failed" ]; then \
	    echo "check_clock_slew: FAIL $(LEVEL), worst $${worst:-unknown} at TT, failed or unfinished at$$failed (limit $(CLOCK_SLEW_LIMIT_TT) ps at TT)"; \
	    exit 1; \
	fi; \
	echo "check_clock_slew: PASS $(LEVEL), worst $$worst at TT, every clock pin within $(CLOCK_SLEW_LIMIT_TT) ps in func and shift"

# Routing layers
check-layers:
	@mkdir -p $(CHECKS_DIR)
	@echo "$(LEVEL): routing layers of $(CHECK_DB_FINAL), log in $(CHECKS_DIR)/layers.log"
	@$(CHECK_ENV) TOP_LAYER=$(TOP_LAYER) $(CHECK_OPENROAD) scripts/check_layers.tcl > $(CHECKS_DIR)/layers.log 2>&1; \
	    status=$$?; grep "^check_layers:" $(CHECKS_DIR)/layers.log || tail -20 $(CHECKS_DIR)/layers.log; \
	    if [ $$status -ne 0 ] || ! grep -q "^check_layers: PASS" $(CHECKS_DIR)/layers.log; then \
	        grep -q "^check_layers: FAIL" $(CHECKS_DIR)/layers.log || \
	            echo "check_layers: FAIL $(LEVEL), the script did not finish (exit status $$status)"; \
	        exit 1; \
	    fi

# Every check of the level in hand
OWN_CHECKS = check-scan check-slvt check-hold-area check-clock-slew check-layers

# The checks run one after another in a make of their own, so that one failure does not stop the rest.
check-own:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check LEVEL=$(LEVEL) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then \
	    echo "check-own: FAIL $(LEVEL),$$failed failed"; exit 1; \
	fi; \
	echo "check-own: PASS $(LEVEL), all five checks passed"
