# ============================================================================
# checks.mk : Own checks beside sign-off
# ============================================================================

PYTHON     ?= python3
BUILD_PATH ?= $(abspath build/rsp)
CHECKS     := $(BUILD_PATH)/checks
RESULTS    := $(BUILD_PATH)/results

# The routed database when there is one, else the placed one
CHECK_DB   = $(firstword $(wildcard $(RESULTS)/6_final.odb $(RESULTS)/3_place.odb))
CHECK_SPEF = $(wildcard $(RESULTS)/6_final.spef)

.PHONY: checks check-scan check-scan-budget check-xstate check-power-ratio check-hold-paths check-hotspot check-sram-lead

checks: check-scan check-scan-budget check-xstate check-power-ratio check-hold-paths check-hotspot check-sram-lead check-floorplan

# ============================================================================
# Scan and reset
# ============================================================================

check-scan:
	mkdir -p $(CHECKS)/scan
	if [ -f $(RESULTS)/6_final.v ]; then \
	    $(PYTHON) scripts/scan_shift.py --netlist $(RESULTS)/6_final.v --work $(CHECKS)/scan; \
	else \
	    $(PYTHON) scripts/scan_shift.py --odb $(RESULTS)/3_place.odb --work $(CHECKS)/scan; \
	fi

# The interface's scan budgets against sign-off's port entries and the shift-mode constraints as read
check-scan-budget:
	$(PYTHON) scripts/check_scan_budget.py --odb $(CHECK_DB) --work $(CHECKS)/scan_budget

check-xstate:
	scripts/xcheck.sh --runs rtl,netlist $(RESULTS)/1_2_yosys.v $(CHECKS)/xstate

# ============================================================================
# Clock gates
# ============================================================================

.PHONY: check-gates

# Each gated register group against its ungated original, proved with SymbiYosys
check-gates:
	tests/formal/gates.sh --work $(CHECKS)/gates

# ============================================================================
# Power
# ============================================================================

# The requirement is on the final netlist, so a run without one fails here
check-power-ratio:
	$(PYTHON) scripts/power_ratio.py --work $(CHECKS)/power --threads 4 \
	    --netlist $(RESULTS)/6_final.v --spef $(RESULTS)/6_final.spef

# The hot spot is judged under load, with the workload activity that the power ratio run writes
# even when the ratio fails. That run comes first in the checks target.
check-hotspot:
	mkdir -p $(CHECKS)
	RSP_DB=$(CHECK_DB) RSP_OUT=$(CHECKS)/hotspot RSP_SPEF=$(CHECK_SPEF) RSP_MACRO_LIBS=$(BUILD_PATH)/macro_libs \
	    RSP_ACTIVITY=$(CHECKS)/power/workload_activity.tcl \
	    openroad -exit -no_init -threads 4 scripts/instance_power.tcl > $(CHECKS)/hotspot.log 2>&1 \
	    || { tail -5 $(CHECKS)/hotspot.log; echo "FAIL hotspot: openroad stopped"; exit 1; }
	$(PYTHON) scripts/check_hotspot.py --power $(CHECKS)/hotspot/instance_power.rpt \
	    --placement $(CHECKS)/hotspot/placement.tsv

# ============================================================================
# Timing of the hold and broadcast
# ============================================================================

check-hold-paths:
	mkdir -p $(CHECKS)
	for corner in slow fast; do \
	    RSP_DB=$(CHECK_DB) RSP_CORNER=$$corner RSP_SPEF=$(CHECK_SPEF) \
	        openroad -exit -no_init -threads 4 scripts/report_hold_paths.tcl > $(CHECKS)/hold_paths_$$corner.log 2>&1; \
	    status=$$?; \
	    grep -E '^(PASS|FAIL|matched|corner|Error)' $(CHECKS)/hold_paths_$$corner.log; \
	    [ $$status -eq 0 ] || { echo "FAIL hold paths: $$corner"; exit 1; }; \
	done

# ============================================================================
# SRAM clock lead
# ============================================================================

# The SRAM clock pins must lead the first register that captures their A_DOUT, at the slow
# corner on the final extraction
SRAM_MIN_LEAD ?= 0.40

check-sram-lead:
	mkdir -p $(CHECKS)
	RSP_DB=$(CHECK_DB) RSP_SPEF=$(CHECK_SPEF) RSP_CORNER=slow RSP_MIN_LEAD=$(SRAM_MIN_LEAD) \
	    RSP_MACRO_LIBS=$(BUILD_PATH)/macro_libs \
	    openroad -exit -no_init -threads 2 scripts/check_sram_lead.tcl > $(CHECKS)/sram_lead.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL)' $(CHECKS)/sram_lead.log; \
	    [ $$status -eq 0 ] || { echo "FAIL sram lead: see $(CHECKS)/sram_lead.log"; exit 1; }

# ============================================================================
# Exit report
# ============================================================================

.PHONY: exit-report

# Reads only what the power-ratio and hold-path checks left, so it runs after them. Outputs older
# than the final database are refused as left over from an earlier run.
exit-report:
	$(PYTHON) scripts/exit_report.py --checks $(CHECKS) --after $(RESULTS)/6_final.odb

# ============================================================================
# Integration picture and tables
# ============================================================================

.PHONY: picture pin-table

PYTHON_EXE ?= python3
PICTURE    ?= runs/12_macros.png

# The picture needs a Python with the klayout module
picture:
	$(PYTHON_EXE) scripts/macro_picture.py $(RESULTS)/6_final.def --out $(PICTURE)

pin-table:
	$(PYTHON) scripts/pin_table.py $(RESULTS)/6_final.def --update doc/integration.rst
