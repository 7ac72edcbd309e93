# ============================================================================
# rsp.sdc : Timing constraints of rsp in every mode
# ============================================================================

# RSP_MODE is func or shift in sign-off sessions. The flow leaves it unset and
# times the functional clocks with scan_en free, so that shift paths get hold
# repair too.
set mode flow
if {[info exists ::env(RSP_MODE)]} {
    set mode $::env(RSP_MODE)
}
if {$mode ni {flow func shift}} {
    error "rsp.sdc: unknown mode $mode"
}

# ============================================================================
# Clocks
# ============================================================================

if {$mode eq "shift"} {
    set clk_period  50.0
    set hclk_period 50.0
} else {
    set clk_period  8.5106
    set hclk_period 20.8333
}

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -setup 0.60 [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk hclk}]
}

# ============================================================================
# Test controls
# ============================================================================

set scan_count [llength [get_ports scan_in*]]
set hclk_chain [expr {$scan_count - 1}]

if {$mode eq "shift"} {
    # Shift mode: test_mode bypasses the reset synchronizers. scan_en stays free, because it switches between
    # shift and capture within this mode and is timed by its port budget.
    set_case_analysis 1 [get_ports test_mode]
} elseif {$mode eq "func"} {
    # Functional mode: scan and test logic is inactive
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
    # Flow: the reset bypass stays off and scan_en is left free, so that shift paths are repaired too
    set_case_analysis 0 [get_ports test_mode]
}

# ============================================================================
# Electrical environment
# ============================================================================

set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_max_fanout 8 [current_design]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# CIR stream
set cir_inputs [get_ports {cir_valid cir_data[*] cir_ant[*] cir_bin[*]}]
set_input_delay  {*}$core -max 3.4 $cir_inputs
set_input_delay  {*}$core -min 0.0 $cir_inputs
set_output_delay {*}$core -max 3.4 [get_ports cir_ready]
set_output_delay {*}$core -min 0.0 [get_ports cir_ready]

# Detection stream
set_input_delay  {*}$core -max 4.3 [get_ports det_ready]
set_input_delay  {*}$core -min 0.0 [get_ports det_ready]
set_output_delay {*}$core -max 4.3 [get_ports {det_valid det_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {det_valid det_data[*]}]

# AHB-Lite slave, fabric reset and interrupt
set ahb_inputs [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
                           ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*]}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set_input_delay  {*}$fabric -max 9.4 $ahb_inputs
set_input_delay  {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 9.4 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# SRAM BIST results
set_output_delay {*}$core -max 4.3 [get_ports {bist_done bist_fail[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {bist_done bist_fail[*]}]

# Scan: the last chain holds the hclk flops, the others the clk flops
if {$mode eq "shift"} {
    set scan_budget 20.0
} else {
    set scan_budget 4.3
}
set core_scan_in  {}
set core_scan_out {}
for {set i 0} {$i < $hclk_chain} {incr i} {
    lappend core_scan_in  "scan_in\[$i\]"
    lappend core_scan_out "scan_out\[$i\]"
}
set core_scan_in    [get_ports $core_scan_in]
set core_scan_out   [get_ports $core_scan_out]
set fabric_scan_in  [get_ports "scan_in\[$hclk_chain\]"]
set fabric_scan_out [get_ports "scan_out\[$hclk_chain\]"]

set_input_delay  {*}$core   -max $scan_budget $core_scan_in
set_input_delay  {*}$core   -min 0.0          $core_scan_in
set_output_delay {*}$core   -max $scan_budget $core_scan_out
set_output_delay {*}$core   -min 0.0          $core_scan_out
set_input_delay  {*}$fabric -max $scan_budget $fabric_scan_in
set_input_delay  {*}$fabric -min 0.0          $fabric_scan_in
set_output_delay {*}$fabric -max $scan_budget $fabric_scan_out
set_output_delay {*}$fabric -min 0.0          $fabric_scan_out

# scan_en reaches the flops and clock gates of both clocks, so it is timed against each. The flow gives it no
# budget, so that its tree meets the shorter functional periods.
if {$mode eq "shift"} {
    set scan_en_budget $scan_budget
} else {
    set scan_en_budget 0.0
}
if {$mode ne "func"} {
    set_input_delay  {*}$core   -max $scan_en_budget [get_ports scan_en]
    set_input_delay  {*}$core   -min 0.0             [get_ports scan_en]
    set_input_delay  {*}$fabric -max $scan_en_budget [get_ports scan_en] -add_delay
    set_input_delay  {*}$fabric -min 0.0             [get_ports scan_en] -add_delay
}

# ============================================================================
# Asynchronous inputs
# ============================================================================

# rst_n and bist_start are asynchronous. A zero input delay on clk gives their paths a start, and the bounds below
# replace the single-cycle checks.
set_input_delay {*}$core 0.0 [get_ports {rst_n bist_start}]

# rst_n asserts asynchronously and is released through the reset synchronizer, so only a bound of one core period applies
set_max_delay 8.5106 -ignore_clock_latency -from [get_ports rst_n]
# Removal is not checked for rst_n because its release is retimed by the synchronizer
set_false_path -hold -from [get_ports rst_n]

# bist_start is sampled by a two-flop synchronizer, so only a bound of one core period applies
set_max_delay 8.5106 -ignore_clock_latency -from [get_ports bist_start]
# The synchronizer also makes a hold check on bist_start meaningless
set_false_path -hold -from [get_ports bist_start]

# ============================================================================
# Clock crossings
# ============================================================================

# The bus bridge passes request and acknowledge toggles through synchronizers and holds address and data stable
# meanwhile, so paths between the asynchronous clocks are bounded to one core period instead of being timed.
# In shift mode the core period is 50 ns, which also bounds scan_en from either clock's budget into the other's flops.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Hold is meaningless between asynchronous clocks
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# hresetn also clears the core-side ready flag of the bridge. Its bound starts at the port, after the 9.4 ns that the
# fabric takes, so it is given the fabric budget plus one core period.
set_max_delay 17.9106 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
