# ============================================================================
# grt_repair.tcl : Electrical and hold repair on global routes
# ============================================================================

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
global_route -end_incremental

# Hold
# Antenna diodes and rerouted nets change hold after the stage's own repair
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental

check_placement -verbose
estimate_parasitics -global_routing
