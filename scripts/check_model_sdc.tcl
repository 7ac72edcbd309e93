# ============================================================================
# check_model_sdc.tcl : Port slacks of the routed block under one set of constraints
# ============================================================================

# Run by scripts/check_model.py, once per mode, corner and constraint set:
#   RSP_LIBS="..." RSP_DB=rsp.odb RSP_SPEF=rsp_slow.db.spef RSP_MODE=func RSP_SDC=rsp_func_slow.sdc|flow/rsp.sdc \
#       RSP_OUT=ports.tsv openroad -exit -no_init scripts/check_model_sdc.tcl
#
# Read as sign-off reads a mode: propagated clocks, on-chip variation, recovery and gating checks. flow/rsp.sdc
# takes RSP_MODE and the clock tree flag; a hand-off SDC stands alone.

foreach lib $::env(RSP_LIBS) {
    read_liberty $lib
}
read_db $::env(RSP_DB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(RSP_SPEF)] 1]
read_spef $::env(RSP_SPEF)
sta::set_path_divider /

set ::clock_tree_built 1
set ::env(RSP_MODE) $::env(RSP_MODE)
source $::env(RSP_SDC)
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set out [open $::env(RSP_OUT) w]
foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_property $port direction] ni {input output}} {
        continue
    }
    set values {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        set value [get_property $port $property]
        if {![string is double -strict $value] || abs($value) > 1e6} {
            set value none
        }
        lappend values $value
    }
    puts $out [join [concat [get_full_name $port] [get_property $port direction] $values] \t]
}
close $out
puts "check_model_sdc: done"
