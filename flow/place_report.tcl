# ============================================================================
# place_report.tcl : Constraint, macro and supply checks after placement
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set file  $::env(REPORTS_DIR)/3_checks.rpt

# Supplies of every cell, inserted ones too
global_connect
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}

# Macros fixed, inside the core and apart
set macro_faults {}
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM"} {
        lappend macro_faults "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend macro_faults "[$inst getName] leaves the core"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
            && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend macro_faults "[$inst getName] overlaps $other"
        }
    }
    lappend boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ============================================================================
# Report
# ============================================================================

set report [open $file w]
puts $report "== supply pins without a net: $unconnected"
puts $report "== macro faults: [llength $macro_faults]"
foreach fault $macro_faults {
    puts $report $fault
}
puts $report "== check_placement"
close $report

sta::redirect_file_append_begin $file
check_placement -verbose
puts "== check_power_grid"
check_power_grid -net VDD
check_power_grid -net VSS
puts "== check_setup"
check_setup -verbose
puts "== end"
sta::redirect_file_end

# Timing with ideal clocks
sta::redirect_file_begin $::env(REPORTS_DIR)/3_timing.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end
sta::redirect_file_end

write_def $::env(RESULTS_DIR)/3_place.def
