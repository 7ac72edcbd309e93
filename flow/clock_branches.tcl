# ============================================================================
# clock_branches.tcl : Early SRAM clock branch and port register deskew
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::rsp_branch_count 0

proc rsp_place_cell {master name x y} {
    set block [ord::get_db_block]
    set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# One buffer between a driver net and new load net, which is returned
proc rsp_buffer {master net x y} {
    set block [ord::get_db_block]
    incr ::rsp_branch_count
    set inst [rsp_place_cell $master clkbranch_$::rsp_branch_count $x $y]
    set out  [odb::dbNet_create $block clknet_branch_$::rsp_branch_count]
    $out setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $out
    return $out
}

# Buffers every step along a straight run, the last one at the end point
proc rsp_chain {net x0 y0 x1 y1 step} {
    set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
    set count  [expr {max(1, int(ceil($length / $step)))}]
    for {set i 1} {$i <= $count} {incr i} {
        set net [rsp_buffer $::env(RSP_BRANCH_BUFFER) $net [expr {$x0 + ($x1 - $x0) * $i / $count}] \
            [expr {$y0 + ($y1 - $y0) * $i / $count}]]
    }
    return $net
}

proc rsp_arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
        error "clock_branches: no clock arrival at [get_full_name $pin]"
    }
    return $value
}

# Registers reached from a net through logic, forward to data pins or back to outputs
proc rsp_registers {nets direction} {
    set found   [dict create]
    set visited [dict create]
    set depth   0
    while {[llength $nets] > 0 && $depth < 12} {
        set next {}
        foreach net $nets {
            if {[dict exists $visited [$net getName]] || [$net getSigType] in {CLOCK POWER GROUND RESET}} {
                continue
            }
            dict set visited [$net getName] 1
            foreach iterm [$net getITerms] {
                set inst   [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} {
                    continue
                }
                set sequential [expr {[$master findMTerm CLK] ne "NULL" || [string match *dll* [$master getName]]}]
                if {$direction eq "forward" && [$iterm isInputSignal]} {
                    if {$sequential} {
                        if {[[$iterm getMTerm] getName] in {D SCD}} {
                            dict set found [$inst getName] $inst
                        }
                    } else {
                        foreach out [$inst getITerms] {
                            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                                lappend next [$out getNet]
                            }
                        }
                    }
                } elseif {$direction eq "backward" && [$iterm isOutputSignal]} {
                    if {$sequential} {
                        dict set found [$inst getName] $inst
                    } else {
                        foreach in [$inst getITerms] {
                            if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
                                lappend next [$in getNet]
                            }
                        }
                    }
                }
            }
        }
        set nets $next
        incr depth
    }
    return [dict values $found]
}

# A clock pin moved from its leaf net to the net above the leaf buffer, where there is room
proc rsp_advance {pin} {
    set iterm  [sta::sta_to_db_pin $pin]
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
            set driver $candidate
        }
    }
    if {$driver eq "" || ![regexp {sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
        return 0
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    set loads 0
    foreach candidate [$upper getITerms] {
        if {[$candidate isInputSignal]} {
            incr loads
        }
    }
    if {$loads >= 8} {
        return 0
    }
    $iterm disconnect
    $iterm connect $upper
    return 1
}

# Delay cells ahead of a load pin until its clock arrives at the target
proc rsp_delay_pin {pin target tolerance} {
    set iterm [sta::sta_to_db_pin $pin]
    set added 0
    while {[rsp_arrival $pin] < $target - $tolerance && $added < 12} {
        set net     [$iterm getNet]
        set box     [$iterm getBBox]
        set deficit [expr {$target - [rsp_arrival $pin]}]
        set master  [expr {$deficit > 0.6 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
        $iterm disconnect
        set out [rsp_buffer $master $net [expr {[$box xMin] + 3000}] [$box yMin]]
        $iterm connect $out
        incr added
        estimate_parasitics -placement
    }
    return $added
}

# ============================================================================
# Early SRAM branch
# ============================================================================

# A trunk runs south from the clk pin down the logic column between the SRAM stacks, and a
# branch leaves it for each SRAM pin face. Each SRAM then gets its own leaf buffer, delayed
# until its clock pins lead its capture registers by RSP_SRAM_LEAD.
set lead   $::env(RSP_SRAM_LEAD)
set step   [expr {$::env(RSP_BRANCH_STEP) * $dbu}]
set port   [[$block findBTerm clk] getBBox]
set trunk_x [expr {([$port xMin] + [$port xMax]) / 2}]
set trunk_y [expr {[$port yMin] - 20 * $dbu}]
set clock_net [[$block findBTerm clk] getNet]

# Leaf positions, just off each SRAM's pin edge
set leaves {}
foreach entry $::rsp_sram_clock_pins {
    lassign $entry inst_name pin_name net_name
    if {$pin_name ne "A_CLK"} {
        continue
    }
    set inst [$block findInst $inst_name]
    set box  [$inst getBBox]
    set pin_box [[$inst findITerm A_CLK] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax])} {
        set leaf_y [expr {[$box yMin] - 30 * $dbu}]
    } else {
        set leaf_y [expr {[$box yMax] + 30 * $dbu}]
    }
    lappend leaves [list $inst_name $pin_x $leaf_y]
}

# Trunk stations
set lowest [tcl::mathfunc::min {*}[lmap leaf $leaves {lindex $leaf 2}]]
set trunk  [rsp_buffer $::env(RSP_BRANCH_BUFFER) $clock_net $trunk_x $trunk_y]
set stations [list [list $trunk_y $trunk]]
set y $trunk_y
while {$y - $step > $lowest} {
    set y [expr {$y - $step}]
    set trunk [rsp_buffer $::env(RSP_BRANCH_BUFFER) $trunk $trunk_x $y]
    lappend stations [list $y $trunk]
}

# Branches, shared by SRAMs at one pin column and station
set leaf_buffers [dict create]
set groups [dict create]
foreach leaf $leaves {
    lassign $leaf inst_name pin_x leaf_y
    set best ""
    foreach station $stations {
        if {$best eq "" || abs([lindex $station 0] - $leaf_y) < abs([lindex $best 0] - $leaf_y)} {
            set best $station
        }
    }
    dict lappend groups [list $pin_x [lindex $best 0] [lindex $best 1]] $leaf
}
dict for {key members} $groups {
    lassign $key pin_x station_y station_net
    set branch_y [expr {([tcl::mathop::+ {*}[lmap leaf $members {lindex $leaf 2}]]) / [llength $members]}]
    set net [rsp_chain $station_net $trunk_x $station_y $pin_x $branch_y $step]
    foreach leaf $members {
        lassign $leaf inst_name pin_x leaf_y
        set leaf_net [rsp_buffer $::env(RSP_BRANCH_BUFFER) $net $pin_x $leaf_y]
        dict set leaf_buffers $inst_name clkbranch_$::rsp_branch_count
        foreach pin_name {A_CLK A_BIST_CLK} {
            [[$block findInst $inst_name] findITerm $pin_name] connect $leaf_net
        }
    }
}
estimate_parasitics -placement

# Leads against the capture registers
foreach leaf $leaves {
    set inst_name [lindex $leaf 0]
    set capture {}
    set outputs {}
    foreach iterm [[$block findInst $inst_name] getITerms] {
        if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend outputs [$iterm getNet]
        }
    }
    foreach register [rsp_registers $outputs forward] {
        if {[$register findITerm CLK] ne "NULL"} {
            lappend capture [rsp_arrival [get_pins "[$register getName]/CLK"]]
        }
    }
    if {[llength $capture] == 0} {
        error "clock_branches: no capture registers behind $inst_name"
    }
    set first    [tcl::mathfunc::min {*}$capture]
    set sram_pin [get_pins $inst_name/A_CLK]
    set leaf_in  [get_pins [dict get $leaf_buffers $inst_name]/A]
    set offset   [expr {[rsp_arrival $sram_pin] - [rsp_arrival $leaf_in]}]
    set added    [rsp_delay_pin $leaf_in [expr {$first - $lead - $offset}] 0.05]
    puts [format "SRAM branch %-18s A_CLK %.3f ns, first capture %.3f ns, lead %.3f ns, %d delay cells" \
        $inst_name [rsp_arrival $sram_pin] $first [expr {$first - [rsp_arrival $sram_pin]}] $added]
}

# ============================================================================
# Gate skew
# ============================================================================

# Without latency balancing each gated subtree has its own insertion delay, so a unit can
# capture from one that clocks later. A gate whose registers miss setup on capture but have
# slack to spare on launch gets delay cells at its clock pin, which shifts its whole subtree.
set margin $::env(RSP_GATE_SKEW_MARGIN)
set gates {}
foreach inst [$block getInsts] {
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set shifted 0
foreach gate $gates {
    set sinks {}
    set nets  [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm [expr {[string match *inv* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
            } elseif {[[$inst getMaster] findMTerm CLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks $inst
            }
        }
    }
    if {[llength $sinks] == 0} {
        continue
    }
    set capture 1e9
    set launch  1e9
    foreach sink $sinks {
        foreach {pin_name kind} {D capture Q launch} {
            if {[$sink findITerm $pin_name] eq "NULL"} {
                continue
            }
            set slack [get_property [get_pins "[$sink getName]/$pin_name"] slack_max]
            if {$slack ne "INF" && $slack < [set $kind]} {
                set $kind $slack
            }
        }
    }
    if {$capture >= $margin || $launch - $capture < 2 * $margin} {
        continue
    }
    set shift [expr {min($margin - $capture, ($launch - $capture) / 2, 0.6)}]
    set pin   [get_pins "[$gate getName]/CLK"]
    set added [rsp_delay_pin $pin [expr {[rsp_arrival $pin] + $shift}] 0.03]
    incr shifted
    puts [format "Gate skew %-45s capture %.3f launch %.3f ns, %.3f ns later, %d delay cells" \
        [$gate getName] $capture $launch $shift $added]
}
puts "Gates shifted: $shifted"

# ============================================================================
# Port register deskew
# ============================================================================

set inputs  {}
set outputs {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getNet] eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    if {[$bterm getIoType] eq "INPUT" && [regexp {^(cir_|det_ready|bist_start|scan_in)} $name]} {
        lappend inputs [$bterm getNet]
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
        lappend outputs [$bterm getNet]
    }
}
set clk_registers [dict create]
foreach cell [all_registers -clock clk -cells] {
    dict set clk_registers [get_full_name $cell] 1
}
set port_registers [dict create]
foreach register [concat [rsp_registers $inputs forward] [rsp_registers $outputs backward]] {
    if {[$register findITerm CLK] eq "NULL"} {
        continue
    }
    set pin [get_pins "[$register getName]/CLK"]
    if {[dict exists $clk_registers [get_full_name [get_cells -of_objects $pin]]]} {
        dict set port_registers [get_full_name $pin] $pin
    }
}
# Registers on port paths must clock within RSP_PORT_SKEW of their mean. A late one is moved up
# one level of its subtree where that net has room. Then the lowest floor is found at which the
# mean of the raised arrivals lies within the limit of both the floor and the latest register. Each register below the floor gets
# delay cells at its clock pin, one a round for all of them at once.
set limit [expr {$::env(RSP_PORT_SKEW)}]
set advanced 0
for {set round 0} {$round < 2} {incr round} {
    set values [lmap pin [dict values $port_registers] {rsp_arrival $pin}]
    set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict for {name pin} $port_registers {
        if {[rsp_arrival $pin] > $mean + $limit - 0.05} {
            incr advanced [rsp_advance $pin]
        }
    }
    estimate_parasitics -placement
}
puts "Late port registers moved up one level: $advanced"
set arrivals [dict create]
dict for {name pin} $port_registers {
    dict set arrivals $name [rsp_arrival $pin]
}
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set floor  [tcl::mathfunc::min {*}[dict values $arrivals]]
while {$floor < $latest} {
    set raised [lmap value [dict values $arrivals] {expr {max($value, $floor)}}]
    set mean   [expr {[tcl::mathop::+ {*}$raised] / [llength $raised]}]
    if {$latest - $mean <= $limit && $mean - $floor <= $limit} {
        break
    }
    set floor [expr {$floor + 0.02}]
}
set added 0
for {set round 0} {$round < 12} {incr round} {
    set moved 0
    dict for {name pin} $port_registers {
        set deficit [expr {$floor + 0.03 - [rsp_arrival $pin]}]
        if {$deficit <= 0.03} {
            continue
        }
        set iterm  [sta::sta_to_db_pin $pin]
        set net    [$iterm getNet]
        set box    [$iterm getBBox]
        set master [expr {$deficit > 0.6 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
        $iterm disconnect
        $iterm connect [rsp_buffer $master $net [expr {[$box xMin] + 3000}] [$box yMin]]
        incr moved
    }
    estimate_parasitics -placement
    incr added $moved
    if {$moved == 0} {
        break
    }
}
set arrivals [lmap pin [dict values $port_registers] {rsp_arrival $pin}]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "Port registers of clk: %d, floor %.3f ns, mean %.3f ns, from %.3f to %.3f ns, %d delay cells" \
    [llength $arrivals] $floor $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $added]
