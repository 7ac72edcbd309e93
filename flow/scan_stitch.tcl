# ============================================================================
# scan_stitch.tcl : Scan chains by location, one clock domain each
# ============================================================================

set block [ord::get_db_block]

# ============================================================================
# Flops and their domains
# ============================================================================

# Follow a clock pin back through gates and buffers to its port
proc clock_port {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm ""
        foreach pin {CLK A} {
            if {[$inst findITerm $pin] ne "NULL"} {
                set iterm [$inst findITerm $pin]
                break
            }
        }
        if {$iterm eq ""} {
            return ""
        }
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
        continue
    }
    set domain [clock_port [$inst findITerm CLK]]
    if {$domain ni {clk hclk}} {
        utl::error FLW 920 "scan_stitch: [$inst getName] is clocked from '$domain'"
    }
    dict lappend flops $domain $inst
}

# A synchronizer's first stage is followed by its second, so no chain ends on a first stage
set follower {}
foreach domain [dict keys $flops] {
    foreach inst [dict get $flops $domain] {
        if {![regexp {[./]stage1(\\?\[[0-9]+\\?\])?\$} [$inst getName]]} {
            continue
        }
        set next ""
        foreach load [[[$inst findITerm Q] getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm SCD] ne "NULL"} {
                set next [$load getInst]
            }
        }
        if {$next eq ""} {
            utl::error FLW 921 "scan_stitch: first stage [$inst getName] feeds no flop"
        }
        dict set follower [$inst getName] $next
    }
}
set followers [lmap inst [dict values $follower] {$inst getName}]
utl::info FLW 926 "scan_stitch: [dict size $follower] synchronizer first stages kept ahead of their second"

# ============================================================================
# Order by location
# ============================================================================

# Position along a Hilbert curve over a 2^16 grid, so that cut pieces of the order are compact
proc hilbert {x y} {
    set d 0
    for {set s 32768} {$s > 0} {set s [expr {$s / 2}]} {
        set rx [expr {($x & $s) > 0}]
        set ry [expr {($y & $s) > 0}]
        set d [expr {$d + $s * $s * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} {
                set x [expr {65535 - $x}]
                set y [expr {65535 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $d
}

set die [$block getDieArea]
set scale [expr {65535.0 / max([$die dx], [$die dy])}]

set scan_ports 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} {
        incr scan_ports
    }
}
set limit $::env(RSP_SCAN_LENGTH)

# The constraints give the last scan port to the one hclk chain
set hclk_chains 1
set clk_chains  [expr {$scan_ports - $hclk_chains}]

set chains {}
foreach {domain count} [list clk $clk_chains hclk $hclk_chains] {
    set ranked {}
    foreach inst [dict get $flops $domain] {
        if {[$inst getName] in $followers} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend ranked [list [hilbert [expr {int($x * $scale)}] [expr {int($y * $scale)}]] $inst]
    }
    set order {}
    foreach entry [lsort -integer -index 0 $ranked] {
        set inst [lindex $entry 1]
        lappend order $inst
        if {[dict exists $follower [$inst getName]]} {
            lappend order [dict get $follower [$inst getName]]
        }
    }

    # Equal pieces, never splitting a synchronizer pair
    set total  [llength $order]
    set closed 0
    set taken  0
    set chain  {}
    foreach inst $order {
        if {[llength $chain] && $taken >= ($closed + 1) * $total / double($count)
            && ![dict exists $follower [[lindex $chain end] getName]]} {
            lappend chains [list $domain $chain]
            incr closed
            set chain {}
        }
        lappend chain $inst
        incr taken
    }
    lappend chains [list $domain $chain]
}

foreach entry $chains {
    lassign $entry domain chain
    if {[llength $chain] > $limit} {
        utl::error FLW 922 "scan_stitch: a $domain chain needs [llength $chain] flops, above $limit; raise SCAN_CHAINS"
    }
}

# ============================================================================
# Ports
# ============================================================================

# Port buffer between a port net and the chain, so that every switching port has its own driver or load
proc port_buffer {name input_net output_net x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $output_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Remove the tie cells and port buffers that drove scan_out before stitching
proc drop_dangling {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(tie|buf_)} [[$inst getMaster] getName]]} {
            utl::error FLW 925 "scan_stitch: scan_out was driven by [$inst getName]"
        }
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        drop_dangling $input
    }
}

# Chains in clk order then hclk, west to east within each, so that the hclk chain takes the last port
set ordered {}
foreach domain {clk hclk} {
    set ranked {}
    foreach entry $chains {
        lassign $entry chain_domain chain
        if {$chain_domain ne $domain} {
            continue
        }
        set sum 0.0
        foreach inst $chain {
            set sum [expr {$sum + [lindex [$inst getLocation] 0]}]
        }
        lappend ranked [list [expr {$sum / [llength $chain]}] $chain]
    }
    foreach entry [lsort -real -index 0 $ranked] {
        lappend ordered [list $domain [lindex $entry 1]]
    }
}
if {[llength $ordered] != $scan_ports} {
    utl::error FLW 923 "scan_stitch: [llength $ordered] chains for $scan_ports scan ports"
}

# ============================================================================
# Stitch
# ============================================================================

set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
set index 0
foreach entry $ordered {
    lassign $entry domain chain
    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set in_box [[lindex [$scan_in getBPins] 0] getBBox]
    set out_box [[lindex [$scan_out getBPins] 0] getBBox]

    # Start the chain at the end nearer its scan_in pin
    lassign [[lindex $chain 0] getLocation] first_x first_y
    lassign [[lindex $chain end] getLocation] last_x last_y
    set near_first [expr {abs($first_x - [$in_box xMin]) + abs($first_y - [$in_box yMin])}]
    set near_last  [expr {abs($last_x - [$in_box xMin]) + abs($last_y - [$in_box yMin])}]
    if {$near_last < $near_first} {
        set reversed [lreverse $chain]
        set chain {}
        foreach inst $reversed {
            if {[dict exists $follower [$inst getName]]} {
                set chain [lreplace $chain end end $inst [lindex $chain end]]
            } else {
                lappend chain $inst
            }
        }
    }

    # scan_in through a port buffer to the first flop
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in_$index"]
        $scan_in connect $in_net
    }
    set chain_net [odb::dbNet_create $block "scan_chain_${index}_in"]
    port_buffer "scan_in_buffer_$index" $in_net $chain_net [$in_box xMin] [$in_box yMin]

    # Flop to flop
    foreach inst $chain {
        [$inst findITerm SCD] connect $chain_net
        set chain_net [[$inst findITerm Q] getNet]
        if {$chain_net eq "NULL"} {
            set chain_net [odb::dbNet_create $block "scan_chain_${index}_[$inst getId]"]
            [$inst findITerm Q] connect $chain_net
        }
    }

    # Last flop through a port buffer to scan_out
    set old_net [$scan_out getNet]
    $scan_out disconnect
    drop_dangling $old_net
    set out_net [odb::dbNet_create $block "scan_out_$index"]
    $scan_out connect $out_net
    port_buffer "scan_out_buffer_$index" $chain_net $out_net [$out_box xMin] [$out_box yMin]

    puts $report [format "chain %2d  %-4s  %4d flops  first %s  last %s" $index $domain [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}
close $report
utl::info FLW 924 "scan_stitch: $index chains stitched"
