# ============================================================================
# floorplan_report.tcl : Floorplan utilization and supply checks
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set keepout_area [expr {$::env(RSP_KEEPOUT_SIZE) ** 2}]

set report [open $::env(REPORTS_DIR)/2_floorplan.rpt w]
puts $report [format "%-28s %12.0f um2" "standard cell area" $cell_area]
puts $report [format "%-28s %12.0f um2" "macro area" $macro_area]
puts $report [format "%-28s %12.0f um2" "core area less keep-out" [expr {$core_area - $keepout_area}]]
puts $report [format "%-28s %12.2f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $keepout_area)}]]
close $report

# Grid reaches every macro pin; cells are not placed yet
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_def $::env(RESULTS_DIR)/2_floorplan.def
