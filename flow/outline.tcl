# ============================================================================
# outline.tcl : Scan replacement and outline from the netlist
# ============================================================================

source $::env(RSP_FLOW)/scan_replace.tcl

# Same clean-up as the floorplan step, so the area is the one it keeps
eliminate_dead_logic
remove_buffers

# ============================================================================
# Area
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
set tie_cells  0
set tie_loads  0
set tie_area   0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^sg13g2_tie(hi|lo)$} [$master getName]]} {
        incr tie_cells
        set tie_area $area
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isInputSignal]} {
                continue
            }
            incr tie_loads [llength [$net getBTerms]]
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    incr tie_loads
                }
            }
        }
    }
}

# The floorplan step gives every tie load its own tie cell
set cell_area [expr {$cell_area + ($tie_loads - $tie_cells) * $tie_area}]

# ============================================================================
# Outline
# ============================================================================

set aspect       $::env(RSP_ASPECT)
set keepout_area [expr {$::env(RSP_KEEPOUT_SIZE) ** 2}]
set site_width   0.48
set row_height   3.78

# The core starts on the site and row grid, so the inset rounds up to it on every side
set inset_x [expr {ceil($::env(RSP_CORE_INSET) / $site_width - 1e-6) * $site_width}]
set inset_y [expr {ceil($::env(RSP_CORE_INSET) / $row_height - 1e-6) * $row_height}]

if {$::env(RSP_DIE_AREA) ne ""} {
    lassign $::env(RSP_DIE_AREA) die_width die_height
} else {
    set core_area [expr {($cell_area + $macro_area) / ($::env(RSP_UTILIZATION) / 100.0) + $keepout_area}]

    # (aspect * H - 2 * inset_x) * (H - 2 * inset_y) = core area
    set a $aspect
    set b [expr {-2.0 * ($aspect * $inset_y + $inset_x)}]
    set c [expr {4.0 * $inset_x * $inset_y - $core_area}]
    set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
    set die_width  [expr {$aspect * $die_height}]

    set core_width  [expr {round(($die_width - 2 * $inset_x) / $site_width) * $site_width}]
    set core_height [expr {round(($die_height - 2 * $inset_y) / $row_height) * $row_height}]
    set die_width   [format %.2f [expr {$core_width + 2 * $inset_x}]]
    set die_height  [format %.2f [expr {$core_height + 2 * $inset_y}]]
}

set ::env(DIE_AREA)  [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $inset_x $inset_y [expr {$die_width - $inset_x}] [expr {$die_height - $inset_y}]]

set core_free [expr {($die_width - 2 * $inset_x) * ($die_height - 2 * $inset_y) - $keepout_area}]
set report [open $::env(REPORTS_DIR)/2_outline.rpt w]
puts $report [format "%-28s %12d" "scan flops replaced" $replaced]
puts $report [format "%-28s %12d" "tie cells after repair" $tie_loads]
puts $report [format "%-28s %12.0f um2" "standard cell area" $cell_area]
puts $report [format "%-28s %12.0f um2" "macro area" $macro_area]
puts $report [format "%-28s %12.2f x %.2f um" "die" $die_width $die_height]
puts $report [format "%-28s %12.3f mm2" "die area" [expr {$die_width * $die_height / 1e6}]]
puts $report [format "%-28s %12.2f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_free}]]
close $report
utl::info FLW 903 "outline: die $die_width x $die_height um"
