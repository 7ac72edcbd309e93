# ============================================================================
# floorplan.tcl : Macro placement, PVT monitor keep-out and pins
# ============================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

set site_width 0.48
set row_height 3.78
set halo       $::env(RSP_HALO)
set channel    $::env(RSP_CHANNEL_S)

# ============================================================================
# Macros
# ============================================================================

set expected {
    history0   RM_IHPSG13_1P_512x64_c2_bm_bist
    history1   RM_IHPSG13_1P_512x64_c2_bm_bist
    history2   RM_IHPSG13_1P_512x64_c2_bm_bist
    history3   RM_IHPSG13_1P_512x64_c2_bm_bist
    history4   RM_IHPSG13_1P_512x64_c2_bm_bist
    workspace  RM_IHPSG13_1P_64x64_c2_bm_bist
    background RM_IHPSG13_1P_256x48_c2_bm_bist
    power_map  RM_IHPSG13_1P_512x64_c2_bm_bist
}

# Find by owner instance and master
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {![regexp {^([a-z_0-9]+)[./]macro$} [$inst getName] -> owner] || ![dict exists $expected $owner]} {
        utl::error FLW 910 "floorplan: unexpected macro [$inst getName]"
    }
    if {[$master getName] ne [dict get $expected $owner]} {
        utl::error FLW 911 "floorplan: $owner holds [$master getName]"
    }
    dict set macros $owner $inst
}
foreach owner [dict keys $expected] {
    if {![dict exists $macros $owner]} {
        utl::error FLW 912 "floorplan: macro of $owner not found"
    }
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc snap_down {value origin step} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc snap_up {value origin step} {
    return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

lassign [macro_size [dict get $macros history0]]   history_width history_height
lassign [macro_size [dict get $macros background]] background_width background_height

# Columns and rows on the site grid
set west                 $core_left
set east                 [snap_down [expr {$core_right - $history_width}] $core_left $site_width]
set south_row            $core_bottom
set channel_top          [snap_up [expr {$south_row + $history_height + $channel}] $core_bottom $row_height]
set middle_row           [snap_up [expr {$channel_top + $history_height + $halo}] $core_bottom $row_height]
set north_row_background [snap_down [expr {$core_top - $background_height}] $core_bottom $row_height]
set north_row_map        [snap_down [expr {$core_top - $history_height}] $core_bottom $row_height]

# History bank along the south edge with its pins facing channel S, corner memories along the north edge
set placement [list \
    history0   $west $south_row            MX \
    history1   $east $south_row            MX \
    history2   $west $channel_top          R0 \
    history3   $east $channel_top          R0 \
    history4   $west $middle_row           MX \
    workspace  $east $middle_row           MX \
    background $west $north_row_background R0 \
    power_map  $east $north_row_map        R0]

foreach {owner x y orientation} $placement {
    set inst [dict get $macros $owner]
    $inst setOrient $orientation

    # setLocation moves the origin, which is not the lower-left corner of a mirrored macro, so the box is corrected
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    set box [$inst getBBox]
    $inst setLocation [expr {2 * round($x * $dbu) - [$box xMin]}] [expr {2 * round($y * $dbu) - [$box yMin]}]
    $inst setPlacementStatus FIRM
}

# Halos apart and inside the core
foreach {owner x y orientation} $placement {
    set box [[dict get $macros $owner] getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::error FLW 913 "floorplan: $owner leaves the core"
    }
    foreach {other ox oy oorientation} $placement {
        if {$other eq $owner} {
            continue
        }
        set obox [[dict get $macros $other] getBBox]
        set gap_x [expr {max([$obox xMin] - [$box xMax], [$box xMin] - [$obox xMax])}]
        set gap_y [expr {max([$obox yMin] - [$box yMax], [$box yMin] - [$obox yMax])}]
        if {max($gap_x, $gap_y) < $halo * $dbu} {
            utl::error FLW 914 "floorplan: $owner and $other are closer than $halo um"
        }
    }
}

# ============================================================================
# Keep-out
# ============================================================================

set keepout_size $::env(RSP_KEEPOUT_SIZE)
lassign $::env(RSP_KEEPOUT_CENTRE) centre_x centre_y
set keepout_left   [expr {round($centre_x * $die_width - $keepout_size / 2.0)}]
set keepout_bottom [expr {round($centre_y * $die_height - $keepout_size / 2.0)}]
set keepout_right  [expr {$keepout_left + $keepout_size}]
set keepout_top    [expr {$keepout_bottom + $keepout_size}]

foreach {owner x y orientation} $placement {
    set box [[dict get $macros $owner] getBBox]
    if {[$box xMax] + $halo * $dbu > $keepout_left * $dbu && [$box xMin] - $halo * $dbu < $keepout_right * $dbu
        && [$box yMax] + $halo * $dbu > $keepout_bottom * $dbu && [$box yMin] - $halo * $dbu < $keepout_top * $dbu} {
        utl::error FLW 915 "floorplan: $owner reaches into the keep-out"
    }
}

# No cells, and no wires below TopMetal1, so the PVT monitor sees the block's own heat
odb::dbBlockage_create $block [expr {$keepout_left * $dbu}] [expr {$keepout_bottom * $dbu}] \
    [expr {$keepout_right * $dbu}] [expr {$keepout_top * $dbu}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {$keepout_left * $dbu}] [expr {$keepout_bottom * $dbu}] \
        [expr {$keepout_right * $dbu}] [expr {$keepout_top * $dbu}]
}

# ============================================================================
# Pins
# ============================================================================

# Port names in the order of the patterns, bus bits ascending
proc ports {patterns} {
    set names {}
    set block [ord::get_db_block]
    foreach pattern $patterns {
        set matched {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[$bterm getSigType] ni {POWER GROUND} && [string match $pattern $name]} {
                regexp {\[(\d+)\]$} $name -> index
                lappend matched [list [expr {[info exists index] ? $index : -1}] $name]
                unset -nocomplain index
            }
        }
        if {![llength $matched]} {
            utl::error FLW 916 "floorplan: no port matches $pattern"
        }
        foreach entry [lsort -integer -index 0 $matched] {
            lappend names [lindex $entry 1]
        }
    }
    return $names
}

# Spread names along one edge, centred on a point, on the edge layer's tracks
proc place_edge {names side centre pitch} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set die_width  [expr {double([$die xMax]) / $dbu}]
    set die_height [expr {double([$die yMax]) / $dbu}]
    set core [[ord::get_db_block] getCoreArea]
    set x_track [expr {double([$core xMin]) / $dbu - 0.48 * floor(double([$core xMin]) / $dbu / 0.48 + 1e-6)}]
    set y_track [expr {double([$core yMin]) / $dbu - 0.42 * floor(double([$core yMin]) / $dbu / 0.42 + 1e-6)}]
    set count [llength $names]
    set first [expr {$centre - ($count - 1) * $pitch / 2.0}]
    foreach name $names {
        if {$side in {north south}} {
            set x [expr {$x_track + round(($first - $x_track) / 0.48) * 0.48}]
            set y [expr {$side eq "north" ? $die_height - 0.5 : 0.5}]
            place_pin -pin_name $name -layer Metal2 -location [list $x $y] -pin_size {0.30 1.00} -force_to_die_boundary
        } else {
            set x [expr {$side eq "east" ? $die_width - 0.5 : 0.5}]
            set y [expr {$y_track + round(($first - $y_track) / 0.42) * 0.42}]
            place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {1.00 0.30} -force_to_die_boundary
        }
        set first [expr {$first + $pitch}]
    }
}

# North: fabric bus, clocks and resets between the corner memories
set north [ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock
                  ahb_hready ahb_hwdata* hclk hresetn clk rst_n ahb_hrdata* ahb_hreadyout ahb_hresp irq}]
set north_left  [expr {$west + $background_width + $halo}]
set north_right [expr {$east - $halo}]
place_edge $north north [expr {($north_left + $north_right) / 2.0}] 4.80

# West: CIR stream, in the middle band below the background memory
set middle_bottom [expr {$middle_row + $history_height + $halo}]
set west_top      [expr {$north_row_background - $halo}]
place_edge [ports {cir_valid cir_ready cir_ant* cir_bin* cir_data*}] west [expr {($middle_bottom + $west_top) / 2.0}] 4.20

# East: detection stream, in the middle band below the power map
set east_top [expr {$north_row_map - $halo}]
place_edge [ports {det_valid det_ready det_data*}] east [expr {($middle_bottom + $east_top) / 2.0}] 4.20

# South: scan and BIST between the history halves
set south {}
foreach name [ports scan_in*] {
    lappend south $name [string map {scan_in scan_out} $name]
}
set south [concat [ports {scan_en test_mode}] $south [ports {bist_start bist_done bist_fail*}]]
set south_left  [expr {$west + $history_width + $halo}]
set south_right [expr {$east - $halo}]
place_edge $south south [expr {($south_left + $south_right) / 2.0}] 4.80

# Every signal port has its place
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
        utl::error FLW 917 "floorplan: port [$bterm getName] has no edge"
    }
}
