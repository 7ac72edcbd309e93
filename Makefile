# ============================================================================
# Makefile : Bittern-RSP flow, checks and test vectors
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BUILD     ?= build/rsp
RTL       ?= rtl
PYTHON    ?= python3

BUILD_PATH := $(abspath $(BUILD))
KIT        := $(FLOW_HOME)/platforms/ihp-sg13g2
MACRO_LIBS := $(BUILD_PATH)/macro_libs

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       FLOW_HOME=$(FLOW_HOME) \
       NUM_CORES=$(NUM_CORES) \
       RSP_RTL=$(abspath $(RTL)) \
       RSP_MACRO_LIBS=$(MACRO_LIBS) \
       WORK_HOME=$(BUILD_PATH) \
       RESULTS_DIR=$(BUILD_PATH)/results \
       LOG_DIR=$(BUILD_PATH)/logs \
       REPORTS_DIR=$(BUILD_PATH)/reports \
       OBJECTS_DIR=$(BUILD_PATH)/objects

STAGE = $(PYTHON) flow/stage.py --build $(BUILD_PATH) --rtl $(abspath $(RTL)) --orfs '$(ORFS)'

# ============================================================================
# Flow
# ============================================================================

.PHONY: synth floorplan place cts route eco finish gds

# The SRAM views give A_DOUT a max_capacitance of 6.4e-14 in pF, which stops the repair of every net that
# they drive. The flow reads copies with the evident 64 fF.
synth floorplan place cts route eco finish:
	mkdir -p $(MACRO_LIBS)
	for lib in $(KIT)/lib/RM_IHPSG13_1P_*.lib; do \
	    sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $$lib > $(MACRO_LIBS)/$$(basename $$lib); \
	done
	$(STAGE) $@

gds: finish

# ============================================================================
# Checks
# ============================================================================

.PHONY: check-place check-floorplan

check-place: place
	$(PYTHON) flow/check_run.py $(BUILD_PATH)

check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py \
	    --floorplan $(BUILD_PATH)/results/2_floorplan.def \
	    --placed $(BUILD_PATH)/results/3_place.def \
	    --config flow/config.mk

include mk/vectors.mk
include mk/checks.mk
include mk/views.mk

# ============================================================================
# Sign-off
# ============================================================================

.PHONY: signoff

# The IR feed points follow the routed straps, so they are written again before the run. The own
# checks, the views with their model check and the exit report run even when sign-off fails, so
# that every miss of the run is known.
signoff: finish
	status=0; \
	$(PYTHON) scripts/power_sources.py $(BUILD)/results/6_final.def || status=1; \
	signoff run signoff/rsp.toml || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	$(MAKE) --no-print-directory -j4 check-model || status=1; \
	$(MAKE) --no-print-directory exit-report || status=1; \
	exit $$status

.PHONY: lanes

lanes:
	scripts/lanes_check.sh build/lanes
