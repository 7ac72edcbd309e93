# ============================================================================
# instance_power.tcl : Per-instance power and placement of a database
# ============================================================================

# RSP_DB, RSP_OUT (folder); optional RSP_SPEF, RSP_ACTIVITY
set root [file dirname [file dirname [file normalize [info script]]]]
set kit  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out  $::env(RSP_OUT)
file mkdir $out

if {[info exists ::env(RSP_MACRO_LIBS)]} {
    set macro_libs $::env(RSP_MACRO_LIBS)
} else {
    set macro_libs $root/build/rsp/macro_libs
}

read_db $::env(RSP_DB)
read_liberty $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty $macro_libs/${macro}_typ_1p20V_25C.lib
}

set stage [string range [file tail $::env(RSP_DB)] 0 1]
if {$stage in {4_ 5_ 6_}} {
    set ::clock_tree_built 1
}
set ::env(RSP_MODE) func
read_sdc $root/flow/rsp.sdc

# ============================================================================
# Parasitics and activity
# ============================================================================

if {[info exists ::env(RSP_SPEF)] && $::env(RSP_SPEF) ne ""} {
    read_spef $::env(RSP_SPEF)
    set parasitics SPEF
} else {
    source $kit/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

if {[info exists ::env(RSP_ACTIVITY)] && $::env(RSP_ACTIVITY) ne ""} {
    # The workload activity as set_power_activity lines, since read_saif rejects the hierarchical names
    source $::env(RSP_ACTIVITY)
    set activity "workload $::env(RSP_ACTIVITY)"
} else {
    # Without a workload dump every input toggles at 10% of the clock, which only ranks the regions
    set_power_activity -input -activity 0.1
    set activity "vectorless, inputs at 0.1"
}

# ============================================================================
# Reports
# ============================================================================

report_power -instances [get_cells *] > $out/instance_power.rpt

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set file  [open $out/placement.tsv w]
puts $file "# parasitics: $parasitics; activity: $activity"
puts $file [format "die\t%.3f\t%.3f\t%.3f\t%.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    puts $file [format "%s\t%.3f\t%.3f\t%.3f\t%.3f" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $file
