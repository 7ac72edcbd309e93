# ============================================================================
# grt_repair.tcl : Electrical and hold repair on global routes
# ============================================================================

# Repair on the global routes
# The stock repair in global_route.tcl is skipped (SKIP_INCREMENTAL_REPAIR), because its incremental
# routes stop the stage on a single track of overflow (GRT-0116), which a new placement gave at the
# workspace pins. The same steps run here with congestion allowed, and the design is routed again in
# full at the end if overflow remains.
repair_design_helper

global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
repair_timing_helper

global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# Antennas
repair_antennas -iterations $::env(RSP_ANTENNA_ITERATIONS)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Wire capacitance
# The platform's Metal5 value is less than half of the extracted one, and Metal2 to Metal4
# read about 25% high, so long nets over the SRAMs broke their limits after routing. These
# values fit the extraction of 27,000 routed nets, times 1.12 at slow and 0.88 at fast.
foreach {corner layer resistance capacitance} {
    slow Metal2 2.53519e-3 1.46e-4
    slow Metal3 1.54329e-3 1.76e-4
    slow Metal4 6.31424e-4 1.38e-4
    slow Metal5 6.84051e-4 2.14e-4
    fast Metal2 2.53519e-3 1.14e-4
    fast Metal3 1.54329e-3 1.38e-4
    fast Metal4 6.31424e-4 1.08e-4
    fast Metal5 6.84051e-4 1.68e-4
} {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance $capacitance
}

# Electrical limits
# Long detoured nets and SRAM outputs still came out up to twice their global-route
# estimate, so slew and capacitance are repaired with wide margins.
estimate_parasitics -global_routing
repair_design -cap_margin $::env(RSP_CAP_MARGIN) -slew_margin $::env(RSP_SLEW_MARGIN) -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# Hold
# Antenna diodes and rerouted nets change hold after the stage's own repair
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# The router writes its congestion report only where overflow remains
set congestion $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
file delete -force $congestion
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $congestion

# Full reroute
if {[file exists $congestion] && [file size $congestion] > 0} {
    puts "grt_repair: overflow after the incremental routes, routing every net again"
    global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_full_reroute.rpt
}

check_placement -verbose
estimate_parasitics -global_routing
