# ============================================================================
# config.mk : OpenROAD-flow-scripts settings of the rsp block
# ============================================================================

RSP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
RSP_ROOT := $(abspath $(RSP_FLOW)/..)
RSP_RTL  ?= $(RSP_ROOT)/rtl

export RSP_FLOW
export RSP_SDC = $(RSP_FLOW)/rsp.sdc

# Stage reports are written by the hooks, so the stock metrics are skipped to save time
export SKIP_REPORT_METRICS = 1

export DESIGN_NAME     = rsp
export DESIGN_NICKNAME = rsp
export PLATFORM        = ihp-sg13g2

# ============================================================================
# Libraries
# ============================================================================

RSP_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist \
             RM_IHPSG13_1P_64x64_c2_bm_bist \
             RM_IHPSG13_1P_256x48_c2_bm_bist

RSP_KIT        = $(FLOW_HOME)/platforms/$(PLATFORM)
RSP_MACRO_LIBS ?= $(RSP_KIT)/lib

export ADDITIONAL_LEFS  = $(foreach m,$(RSP_MACROS),$(RSP_KIT)/lef/$(m).lef)
export ADDITIONAL_GDS   = $(foreach m,$(RSP_MACROS),$(RSP_KIT)/gds/$(m).gds)
export ADDITIONAL_LIBS  = $(foreach m,$(RSP_MACROS),$(RSP_MACRO_LIBS)/$(m)_slow_1p08V_125C.lib)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(RSP_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(RSP_KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(RSP_MACROS),$(RSP_MACRO_LIBS)/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES  = $(RSP_KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(foreach m,$(RSP_MACROS),$(RSP_MACRO_LIBS)/$(m)_typ_1p20V_25C.lib)

# Synthesis maps against the slow corner, where setup is signed off
export LIB_FILES = $(SLOW_LIB_FILES)

# ============================================================================
# Synthesis
# ============================================================================

export VERILOG_FILES      = $(sort $(wildcard $(RSP_RTL)/*.sv))
export SDC_FILE           = $(RSP_SDC)
export SYNTH_HDL_FRONTEND = slang

export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export ABC_AREA                = 1
export ABC_CLOCK_PERIOD_IN_PS  = 8511

# Register arrays (the x-vector buffer, the LDL working set) are flops by design
export SYNTH_MEMORY_MAX_BITS   = 8192

# ============================================================================
# Floorplan
# ============================================================================

# Die width and height in um, fixed at RTL freeze from the scan-replaced netlist (1,029,500 um2 of
# standard cells) at 54% and 1.4:1. Left empty, the outline is computed again from the netlist.
export RSP_DIE_AREA         = 2349.60 1678.32
export RSP_UTILIZATION      = 54
export RSP_ASPECT           = 1.4
export RSP_CORE_INSET       = 15
export RSP_KEEPOUT_SIZE     = 150
export RSP_KEEPOUT_CENTRE   = 0.40 0.60
export RSP_CHANNEL_S        = 120
export RSP_HALO             = 20

export PRE_FLOORPLAN_TCL    = $(RSP_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL   = $(RSP_FLOW)/floorplan.tcl
export MACRO_PLACE_HALO     = $(RSP_HALO) $(RSP_HALO)
export PDN_TCL              = $(RSP_FLOW)/pdn.tcl
export POST_PDN_TCL         = $(RSP_FLOW)/floorplan_report.tcl
export TAPCELL_TCL          = $(RSP_FLOW)/rows.tcl
export MAKE_TRACKS          = $(RSP_FLOW)/tracks.tcl
export FASTROUTE_TCL        = $(RSP_FLOW)/fastroute.tcl
export REMOVE_ABC_BUFFERS   = 1

export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = Metal5

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(RSP_FLOW)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL   = $(RSP_FLOW)/place_repair.tcl
export POST_DETAIL_PLACE_TCL  = $(RSP_FLOW)/place_report.tcl
export RSP_SCAN_LENGTH        = 640

# ============================================================================
# Clock tree
# ============================================================================

# The tree is built of buf_4 without latency balancing. Balancing puts the ungated registers
# on a second always-on tree (2.2 mW more at idle), and buf_8 costs 1.2 mW more than buf_4 at
# idle. The SRAM clock pins leave the tree before it is built and hang on an early branch of
# buf_8 after, RSP_SRAM_LEAD ahead of their capture registers. Gates whose registers capture
# late get delay cells at their clock pin, and port registers of clk are brought within
# RSP_PORT_SKEW of their mean (clock_branches.tcl).
export CTS_ARGS                  = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
                                   -distance_between_buffers 100 -buf_list {sg13g2_buf_4} \
                                   -root_buf sg13g2_buf_8 -no_insertion_delay
export PRE_CTS_TCL               = $(RSP_FLOW)/cts_prepare.tcl
export RSP_SRAM_LEAD             = 0.5
export RSP_BRANCH_BUFFER         = sg13g2_buf_8
export RSP_BRANCH_STEP           = 200
export RSP_PORT_SKEW             = 0.40
export RSP_GATE_SKEW_MARGIN      = 0.10
export SKIP_CTS_REPAIR_TIMING    = 1
export POST_CTS_TCL              = $(RSP_FLOW)/cts_repair.tcl
export SETUP_SLACK_MARGIN        = 0.05
export HOLD_SLACK_MARGIN         = 0.10
export RSP_SRAM_HOLD_UNCERTAINTY = 0.20

# ============================================================================
# Routing and finishing
# ============================================================================

export POST_GLOBAL_ROUTE_TCL = $(RSP_FLOW)/grt_repair.tcl
# The stock repair and antenna steps of global routing run in grt_repair.tcl instead
export SKIP_INCREMENTAL_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export RSP_ANTENNA_ITERATIONS = 5
export RSP_CAP_MARGIN        = 50
export RSP_SLEW_MARGIN       = 40
export FILL_CELLS            = sg13g2_fill_1 sg13g2_fill_2
# ============================================================================
# ECO
# ============================================================================

# The ruled title above follows the previous section without a blank line, because a blank
# line would belong to that section and change the key of the routing stage.

# Hold is repaired with the margin of the clock tree stage, setup with its own (below).
# Extracted wires leave no estimate error to cover, so the margins on slew and load are narrow
# here.
export RSP_ECO_SLEW_MARGIN = 10
export RSP_ECO_CAP_MARGIN  = 10
export RSP_ECO_MAX_FANOUT  = 8

# Register clock pins over this slew at the slow corner get a buffer of their own. The typical
# limit of 150 ps reads about 1.3 times higher at slow.
export RSP_ECO_CLOCK_SLEW  = 0.170

# SRAM clock pins lead their capture registers by RSP_SRAM_LEAD at the tree stage, on placement
# parasitics. On the extraction, an SRAM whose lead at the slow corner falls short of this
# gets delay cells taken off its leaf (the floor of the check is 0.40 ns). The target lies
# 0.05 ns above the planned 0.5 ns, because the ECO's own rerouting moved a lead by up to
# 0.053 ns in its trial on the first release layout.
export RSP_ECO_SRAM_LEAD   = 0.55
export RSP_ECO_SRAM_LEAD_TOLERANCE = 0.05

# Port registers of clk that lead the mean clock arrival of all the registers of clk by more
# than this at the slow corner get delay cells at their clock pins, and those that lag it by more
# are moved up their subtree. The limit is 0.5 ns, and 0.1 ns is left for the rerouting.
export RSP_ECO_PORT_SKEW   = 0.40

# Setup is repaired to this margin, before and after the hold repair. The repair's own estimate
# on the rerouted nets read 0.064 ns better than the ECO's extraction in run 18 (+0.030 against
# -0.034 ns on ldl/reciprocal_unit/multiplier[5]), so the margin of the tree stage left the path
# failing.
export RSP_ECO_SETUP_MARGIN = 0.15

# Extraction scale at each corner, the max and min RC of sign-off
export RSP_ECO_RC_SLOW     = 1.12
export RSP_ECO_RC_FAST     = 0.88
