# ============================================================================
# views.mk : Views of the routed block for chip integration, and their check
# ============================================================================

# Inputs: the routed database, GDS and netlist of the flow and flow/rsp.sdc. Outputs under $(VIEWS), never
# committed. Each OpenROAD session takes one thread; make -j4 runs four of them side by side.
#
#   rsp.gds                       layout with the SRAM layouts merged (the flow's 6_final.gds, checked)
#   rsp.lef, rsp.keepout.txt      abstract, and the keep-out with its free TopMetal1 tracks
#   rsp_slow.lib, rsp_fast.lib    timing models (write_timing_model, one corner per session)
#   rsp.v, rsp.pg.v               final netlist without and with supply connections
#   rsp_slow.spef, rsp_fast.spef  parasitics: slow with max RC, fast with min RC (see flow/views/spef.tcl)
#   rsp_MODE_CORNER.sdc           hand-off constraints, modes func and shift, corners slow and fast

PYTHON     ?= python3
FLOW_HOME  ?= /opt/orfs/flow
BUILD_PATH ?= $(abspath build/rsp)
RESULTS    ?= $(BUILD_PATH)/results
MACRO_LIBS ?= $(BUILD_PATH)/macro_libs
VIEWS      := $(BUILD_PATH)/views
VIEWS_WORK := $(VIEWS)/work

# The GDS checks read the layout with KLayout's Python module
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
VIEWS_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEWS_OPENROAD  = FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads 1

# Extraction corner of each timing corner
VIEWS_RC_slow := max
VIEWS_RC_fast := min

VIEW_FILES := $(VIEWS)/rsp.gds $(VIEWS)/rsp.lef $(VIEWS)/rsp.v $(VIEWS)/rsp.pg.v \
              $(VIEWS)/rsp_slow.spef $(VIEWS)/rsp_fast.spef $(VIEWS)/rsp_slow.lib $(VIEWS)/rsp_fast.lib \
              $(foreach mode,func shift,$(foreach corner,slow fast,$(VIEWS)/rsp_$(mode)_$(corner).sdc))

# Runs a view's step with its log, and says how long it took: $(call view_step,name,command)
view_step = mkdir -p $(VIEWS_WORK)/logs; start=$$(date +%s); \
    { $(2); } > $(VIEWS_WORK)/logs/$(1).log 2>&1 \
    || { tail -5 $(VIEWS_WORK)/logs/$(1).log; echo "FAIL views: $(1), see $(VIEWS_WORK)/logs/$(1).log"; exit 1; }; \
    echo "views: $(1) in $$(( $$(date +%s) - start )) s"

.PHONY: views check-model

views: $(VIEW_FILES)

# ============================================================================
# GDS
# ============================================================================

# 6_final.gds already holds the SRAM layouts: checked to have device layers, then copied
$(VIEWS)/rsp.gds: $(RESULTS)/6_final.gds
	mkdir -p $(VIEWS_WORK)
	$(KLAYOUT_PYTHON) $(VIEWS_ROOT)/scripts/check_model.py --srams --gds $< --work $(VIEWS_WORK)/check
	cp $< $@

# ============================================================================
# Flat database and netlists
# ============================================================================

$(VIEWS_WORK)/rsp.odb: $(RESULTS)/6_final.odb $(VIEWS_ROOT)/flow/views/export.tcl
	mkdir -p $(VIEWS_WORK)
	@$(call view_step,export,RSP_DB=$< RSP_OUT=$(VIEWS_WORK) $(VIEWS_OPENROAD) $(VIEWS_ROOT)/flow/views/export.tcl)
	mv $(VIEWS_WORK)/rsp.v $(VIEWS_WORK)/rsp.pg.v $(VIEWS)/

$(VIEWS)/rsp.v $(VIEWS)/rsp.pg.v: $(VIEWS_WORK)/rsp.odb ;

# ============================================================================
# Abstract
# ============================================================================

$(VIEWS)/rsp.lef: $(VIEWS_WORK)/rsp.odb $(VIEWS_ROOT)/flow/config.mk $(VIEWS_ROOT)/flow/views/abstract.tcl
	@$(call view_step,abstract,RSP_DB=$< RSP_OUT=$@ $(VIEWS_OPENROAD) $(VIEWS_ROOT)/flow/views/abstract.tcl)

# ============================================================================
# Parasitics
# ============================================================================

# The sessions on the database read the SPEF with | as divider, as sign-off does, because the flat names hold
# slashes. The hand-off SPEF keeps / and escapes the slashes in the names instead, so that it fits the Verilog
# netlist.
$(VIEWS_WORK)/rsp_%.db.spef: $(VIEWS_WORK)/rsp.odb $(VIEWS_ROOT)/flow/views/spef.tcl
	@$(call view_step,spef_$*,RSP_DB=$< RSP_RC=$(VIEWS_RC_$*) RSP_OUT=$@.raw $(VIEWS_OPENROAD) $(VIEWS_ROOT)/flow/views/spef.tcl)
	sed '1,20s#^\*DIVIDER /$$#*DIVIDER |#' $@.raw > $@
	rm $@.raw

$(VIEWS)/rsp_%.spef: $(VIEWS_WORK)/rsp_%.db.spef
	sed -e '1,20s#^\*DIVIDER |$$#*DIVIDER /#' -e '/^\*NAME_MAP/,/^\*\(PORTS\|D_NET\)/s#/#\\/#g' $< > $@

# ============================================================================
# Constraints and timing models
# ============================================================================

VIEWS_SDC_INPUTS = $(VIEWS_WORK)/rsp.odb $(VIEWS_WORK)/rsp_%.db.spef $(VIEWS_ROOT)/flow/rsp.sdc $(VIEWS_ROOT)/flow/views/sdc.tcl

# The func session also writes the constraints of the timing model
$(VIEWS)/rsp_func_%.sdc $(VIEWS_WORK)/model_%.sdc: $(VIEWS_SDC_INPUTS)
	@$(call view_step,sdc_func_$*,RSP_DB=$< RSP_SPEF=$(VIEWS_WORK)/rsp_$*.db.spef RSP_CORNER=$* RSP_MODE=func \
	    RSP_OUT=$(VIEWS)/rsp_func_$*.sdc RSP_MODEL_OUT=$(VIEWS_WORK)/model_$*.sdc RSP_MACRO_LIBS=$(MACRO_LIBS) \
	    $(VIEWS_OPENROAD) $(VIEWS_ROOT)/flow/views/sdc.tcl)

$(VIEWS)/rsp_shift_%.sdc: $(VIEWS_SDC_INPUTS)
	@$(call view_step,sdc_shift_$*,RSP_DB=$< RSP_SPEF=$(VIEWS_WORK)/rsp_$*.db.spef RSP_CORNER=$* RSP_MODE=shift \
	    RSP_OUT=$@ RSP_MACRO_LIBS=$(MACRO_LIBS) $(VIEWS_OPENROAD) $(VIEWS_ROOT)/flow/views/sdc.tcl)

$(VIEWS)/rsp_%.lib: $(VIEWS_WORK)/rsp.odb $(VIEWS_WORK)/rsp_%.db.spef $(VIEWS_WORK)/model_%.sdc $(VIEWS_ROOT)/flow/views/model.tcl
	@$(call view_step,model_$*,RSP_DB=$< RSP_SPEF=$(VIEWS_WORK)/rsp_$*.db.spef RSP_CORNER=$* RSP_SDC=$(VIEWS_WORK)/model_$*.sdc \
	    RSP_OUT=$@ RSP_MACRO_LIBS=$(MACRO_LIBS) $(VIEWS_OPENROAD) $(VIEWS_ROOT)/flow/views/model.tcl)

.SECONDARY: $(VIEWS_WORK)/rsp_slow.db.spef $(VIEWS_WORK)/rsp_fast.db.spef $(VIEWS_WORK)/model_slow.sdc $(VIEWS_WORK)/model_fast.sdc

# ============================================================================
# Check
# ============================================================================

# The models against flat timing of the netlist with its SPEF at each corner, the abstract against the GDS, the
# SRAM layouts in the GDS, the netlist against the flow's and the hand-off SDC against flow/rsp.sdc.
# The timing models are nominal, because write_timing_model ignores set_timing_derate. The check
# therefore fails on any arc that differs from flat timing without derates, and reports as INFO the
# margin that the sign-off derates add, which the integration notes give to the chip.
CHECK_MODEL_ARGS ?= --ocv report

check-model: views
	FLOW_HOME=$(FLOW_HOME) $(KLAYOUT_PYTHON) $(VIEWS_ROOT)/scripts/check_model.py --work $(VIEWS_WORK)/check --threads 4 \
	    $(CHECK_MODEL_ARGS) \
	    --srams --gds $(VIEWS)/rsp.gds --lef $(VIEWS)/rsp.lef \
	    --netlist $(VIEWS)/rsp.v --netlist-ref $(RESULTS)/6_final.v --macro-libs $(MACRO_LIBS) \
	    --db $(VIEWS_WORK)/rsp.odb $(foreach corner,slow fast,--db-spef $(corner)=$(VIEWS_WORK)/rsp_$(corner).db.spef) \
	    $(foreach mode,func shift,$(foreach corner,slow fast,--handoff $(mode)_$(corner)=$(VIEWS)/rsp_$(mode)_$(corner).sdc)) \
	    $(foreach corner,slow fast,--corner $(corner) --lib $(corner)=$(VIEWS)/rsp_$(corner).lib \
	        --spef $(corner)=$(VIEWS)/rsp_$(corner).spef --sdc $(corner)=$(VIEWS_WORK)/model_$(corner).sdc \
	        --ports $(corner)=$(VIEWS)/rsp_func_$(corner).sdc)
