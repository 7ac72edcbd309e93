# ============================================================================
# eco.tcl : Timing and electrical ECO on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set objects $::env(OBJECTS_DIR)
set started [clock seconds]

# The routed and filled database of the route stage is read, never 5_route.odb. This
# stage writes its result over 5_route.odb for the finishing stage, and a rerun of the
# stage alone would otherwise repair its own output.
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ============================================================================
# Procedures
# ============================================================================

# Extraction drops the router's patches from the database in memory, so each
# extraction runs in a session of its own on a written database.
proc read_extraction {database stem} {
    set ::env(RSP_ECO_DATABASE) $database
    set ::env(RSP_ECO_SPEF)     $::env(OBJECTS_DIR)/$stem
    exec {*}$::env(OPENROAD_CMD) -no_splash $::env(RSP_FLOW)/eco_extract.tcl >@ stdout 2>@ stderr

    # Nets that the repair edits fall back to placement estimates
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(OBJECTS_DIR)/${stem}_$corner.spef
    }
}

# The fanout check of this OpenSTA build crashes (signal 11) once clocks are
# propagated, so fanout is counted on the database against the SDC's limit.
proc timing_figures {} {
    set figures {}
    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        foreach {check side} {setup max hold min} {
            dict set figures $corner $check wns [expr {min(0.0, [sta::worst_slack_scene $scene $side]) * 1e9}]
            dict set figures $corner $check tns [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
            dict set figures $corner $check worst [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
        }
    }
    dict set figures setup_endpoints [sta::endpoint_violation_count max]
    dict set figures hold_endpoints  [sta::endpoint_violation_count min]
    dict set figures slew            [sta::max_slew_violation_count]
    dict set figures capacitance     [sta::max_capacitance_violation_count]

    set over 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                incr loads
            }
        }
        if {$loads > $::env(RSP_ECO_MAX_FANOUT)} {
            incr over
        }
    }
    dict set figures fanout $over
    return $figures
}

# SRAM clock lead
# Each SRAM clock pin must lead the first register that captures its A_DOUT. The lead is set at
# the clock tree stage on placement parasitics, and it moved by up to 0.34 ns once routed (the
# capture registers' tree sped up more than the SRAM branch on the first release layout).
# The walk to the capture registers is the one of scripts/check_sram_lead.tcl, kept apart so that
# the check shares no code with the flow that it judges.
proc sram_capture_arrival {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    set seen    [dict create]
    set capture {}
    for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                if {[[$load getMaster] findMTerm CLK] ne "NULL"} {
                    lappend capture [get_property [get_pins "[$load getName]/CLK"] arrival_max_rise]
                } elseif {![[$load getMaster] isBlock]} {
                    foreach out [$load getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    if {[llength $capture] == 0} {
        error "eco: no capture register behind [$inst getName]"
    }
    return [tcl::mathfunc::min {*}$capture]
}

proc sram_leads {label} {
    set leads [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set sram [get_property [get_pins "[$inst getName]/A_CLK"] arrival_max_rise]
        set lead [expr {[sram_capture_arrival $inst] - $sram}]
        dict set leads [$inst getName] $lead
        puts [format "eco: SRAM lead %-6s %-18s A_CLK %.3f ns, lead %.3f ns" $label [$inst getName] $sram $lead]
    }
    return $leads
}

# The driver of a net, or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# ============================================================================
# Before
# ============================================================================

read_extraction $results/5_3_fillcell.odb 5_4_eco_before
set before [timing_figures]
report_checks -path_delay max -group_path_count 1 -format end

remove_fillers

set start_master   {}
set start_location {}
foreach inst [$block getInsts] {
    dict set start_master   [$inst getName] [[$inst getMaster] getName]
    dict set start_location [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set start_pins {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set start_pins [$net getName] [net_pins $net]
    }
}

# ============================================================================
# Repair
# ============================================================================

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

# SRAM clock lead
# An SRAM whose lead at the slow corner is short of RSP_ECO_SRAM_LEAD loses delay from its
# leaf. Walking up from the leaf buffer, each delay cell that drives only the next stage is
# bypassed while that stays within RSP_ECO_SRAM_LEAD_TOLERANCE of the target. A cell whose
# removal would overshoot further is swapped for the smaller delay cell or buffer that comes
# nearest the target instead, and the walk ends there.
set lead_target $::env(RSP_ECO_SRAM_LEAD)
set tolerance   $::env(RSP_ECO_SRAM_LEAD_TOLERANCE)
set bypassed 0
set swapped  0

proc cell_delay {cell} {
    return [expr {[get_property [get_pins "[$cell getName]/X"] arrival_max_rise]
                  - [get_property [get_pins "[$cell getName]/A"] arrival_max_rise]}]
}

dict for {name lead} [sram_leads before] {
    set need [expr {$lead_target - $lead}]
    if {$need <= $tolerance} {
        continue
    }
    set leaf [[net_driver [[[$block findInst $name] findITerm A_CLK] getNet]] getInst]
    set leaf_input [$leaf findITerm A]
    set taken 0.0
    while {$taken < $need - $tolerance} {
        set net    [$leaf_input getNet]
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        set master [[$cell getMaster] getName]
        if {$loads != 1 || ![regexp {^sg13g2_(buf|dlygate)} $master]} {
            break
        }
        set delay [cell_delay $cell]
        if {$taken + $delay > $need + $tolerance} {
            # The smaller cell whose remaining delay leaves the lead nearest the target
            set best ""
            set best_miss 1e9
            foreach candidate {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1} {
                if {$candidate eq $master} {
                    continue
                }
                replace_cell [get_cells [$cell getName]] [lindex [get_lib_cells */$candidate] 0]
                set reduction [expr {$delay - [cell_delay $cell]}]
                set miss [expr {abs($taken + $reduction - $need)}]
                if {$reduction > 0 && $miss < $best_miss} {
                    set best $candidate
                    set best_miss $miss
                    set best_reduction $reduction
                }
            }
            if {$best ne "" && $best_miss < abs($taken + $delay - $need)} {
                replace_cell [get_cells [$cell getName]] [lindex [get_lib_cells */$best] 0]
                set taken [expr {$taken + $best_reduction}]
                incr swapped
                puts [format "eco: %s leaf delay cell %s becomes %s, %.3f ns less" $name [$cell getName] $best $best_reduction]
                break
            }
            replace_cell [get_cells [$cell getName]] [lindex [get_lib_cells */$master] 0]
        }
        set upper [[$cell findITerm A] getNet]
        $leaf_input disconnect
        [$cell findITerm A] disconnect
        [$cell findITerm X] disconnect
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        $leaf_input connect $upper
        set taken [expr {$taken + $delay}]
        incr bypassed
        puts [format "eco: %s leaf bypasses a delay cell of %.3f ns" $name $delay]
    }
    if {$taken < $need - $tolerance} {
        puts [format "eco: %s lead short by %.3f ns with no delay cell left on its leaf" $name [expr {$need - $taken}]]
    }
}
puts "eco: SRAM leaf delay cells bypassed: $bypassed, swapped: $swapped"

# Clock pins with slow edges
# The port deskew moves late registers up a level of their subtree, onto a net that also
# feeds leaf buffers, and there a register's clock pin can see more than the 150 ps that
# sign-off allows at typical (242 ps on the first release layout). repair_design leaves
# clock nets alone, so each register clock pin whose slow-corner slew passes
# RSP_ECO_CLOCK_SLEW gets a buffer of its own beside it. Clock gates are left out, because a
# buffer there delays a whole subtree (it broke setup into an LDL gate by 0.039 ns). Antenna
# diodes are left out too: a diode has no clock pin, and a buffer would cut it off the net it guards
# (run 16 buffered four).
set sharpened 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {sg13g2_(buf|inv|dlygate|slgcp|lgcp|antennanp)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
            continue
        }
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[get_property $pin slew_max] <= $::env(RSP_ECO_CLOCK_SLEW)} {
            continue
        }
        incr sharpened
        set box    [$iterm getBBox]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] clkslew_$sharpened]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        set local [odb::dbNet_create $block clknet_slew_$sharpened]
        $local setSigType CLOCK
        $iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $local
        $iterm connect $local
        puts "eco: clock pin [get_full_name $pin] gets clkslew_$sharpened"
    }
}
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(OBJECTS_DIR)/5_4_eco_before_$corner.spef
}

# Port register deskew
# Sign-off holds the port registers of clk within 0.5 ns of the mean clock arrival of all the
# registers of clk at every corner ('signoff help timing'), the mean that the SDC's port budgets
# count from. The tree stage brings them within RSP_PORT_SKEW of that mean on placement
# parasitics, and routing spreads them again (0.567 ns at slow on the first layout of the gated
# RTL, whose detection-queue entries sped up behind their own gate). On the extraction, each port
# register that leads the mean by more than RSP_ECO_PORT_SKEW gets delay cells at its clock pin.
# Each one that lags it by more is moved up its subtree: the slew and deskew buffers of this stage
# that drive it alone are taken out, and it gets a buffer of its own on the net above its leaf
# buffer, placed beside that net's driver. In run 18 the tree stage had moved
# covariance/set[1].pair[0].motion[505] (a scan chain head) up onto a long net with eight loads,
# the slew step above then gave it a buffer of 0.22 ns, and it clocked 0.505 ns after the mean.
# The tree stage's procedures are read from clock_branches.tcl without its steps.
set handle [open $::env(RSP_FLOW)/clock_branches.tcl]
set command ""
foreach line [split [read $handle] \n] {
    append command $line \n
    if {[info complete $command]} {
        if {[regexp {^proc } $command]} {
            eval $command
        }
        set command ""
    }
}
close $handle

set inputs  {}
set outputs {}
foreach bterm [$block getBTerms] {
    if {[$bterm getNet] eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    if {[$bterm getIoType] eq "INPUT" && [regexp {^(cir_|det_ready|bist_start|scan_in)} [$bterm getName]]} {
        lappend inputs [$bterm getNet]
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
        lappend outputs [$bterm getNet]
    }
}
set clk_registers [dict create]
set clk_pins {}
foreach cell [all_registers -clock clk -cells] {
    dict set clk_registers [get_full_name $cell] 1
}
foreach pin [all_registers -clock clk -clock_pins] {
    lappend clk_pins $pin
}
set port_pins [dict create]
foreach register [concat [rsp_registers $inputs forward] [rsp_registers $outputs backward]] {
    if {[$register findITerm CLK] eq "NULL"} {
        continue
    }
    set pin [get_pins "[$register getName]/CLK"]
    if {[dict exists $clk_registers [get_full_name [get_cells -of_objects $pin]]]} {
        dict set port_pins [get_full_name $pin] $pin
    }
}

# Mean clock arrival of all the registers of clk: slow is the late arrival, fast the early one
proc clock_mean {corner} {
    set property [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
    set total 0.0
    set count 0
    foreach pin $::clk_pins {
        set value [get_property $pin $property]
        if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
            continue
        }
        set total [expr {$total + $value}]
        incr count
    }
    if {$count == 0} {
        error "eco: no clock arrival at the registers of clk"
    }
    return [expr {$total / $count}]
}

proc port_spread {pins label} {
    set figures [dict create]
    foreach corner {slow fast} {
        set property [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
        set values [lmap pin $pins {get_property $pin $property}]
        set mean [clock_mean $corner]
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        dict set figures $corner [expr {max($mean - $low, $high - $mean)}]
        puts [format "eco: port registers of clk %-8s %s: %d, register mean %.3f ns, from %.3f to %.3f ns" \
            $label $corner [llength $values] $mean $low $high]
    }
    return $figures
}

proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# A late port register moved up its subtree, or 0 where the net above has no room
proc advance_register {pin index} {
    set block [ord::get_db_block]
    set iterm [sta::sta_to_db_pin $pin]
    set net   [$iterm getNet]
    set own   {}
    while {[net_loads $net] == 1} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![regexp {^clk(slew|deskew|advance)_} [[$driver getInst] getName]]} {
            break
        }
        lappend own [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
        return 0
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    set source [net_driver $upper]
    if {$source eq "NULL" || [net_loads $upper] >= $::env(RSP_ECO_MAX_FANOUT)} {
        return 0
    }
    $iterm disconnect
    foreach cell $own {
        set out [[$cell findITerm X] getNet]
        odb::dbInst_destroy $cell
        if {[llength [$out getITerms]] == 0} {
            odb::dbNet_destroy $out
        }
    }
    set box    [[$source getInst] getBBox]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] clkadvance_$index]
    $buffer setLocation [$box xMax] [$box yMin]
    $buffer setPlacementStatus PLACED
    set local [odb::dbNet_create $block clknet_advance_$index]
    $local setSigType CLOCK
    [$buffer findITerm A] connect $upper
    [$buffer findITerm X] connect $local
    $iterm connect $local
    return 1
}

set port_target $::env(RSP_ECO_PORT_SKEW)
set port_before [port_spread [dict values $port_pins] before]
set deskewed 0
set advanced 0
set advance_tries [dict create]
for {set round 0} {$round < 8} {incr round} {
    set mean  [clock_mean slow]
    set moved 0
    dict for {name pin} $port_pins {
        set arrival [rsp_arrival $pin]
        if {$arrival > $mean + $port_target} {
            dict incr advance_tries $name
            if {[dict get $advance_tries $name] > 2} {
                puts [format "eco: %s clocks %.3f ns after the register mean, left" $name [expr {$arrival - $mean}]]
                continue
            }
            if {[advance_register $pin [expr {$advanced + 1}]]} {
                incr advanced
                incr moved
                puts [format "eco: %s clocks %.3f ns after the register mean, moved up its subtree" $name \
                    [expr {$arrival - $mean}]]
            }
            continue
        }
        set deficit [expr {$mean - $port_target - $arrival}]
        if {$deficit <= 0} {
            continue
        }
        incr deskewed
        incr moved
        set iterm  [sta::sta_to_db_pin $pin]
        set net    [$iterm getNet]
        set box    [$iterm getBBox]
        set master [expr {$deficit > 0.25 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkdeskew_$deskewed]
        $buffer setLocation [expr {[$box xMin] + 3000}] [$box yMin]
        $buffer setPlacementStatus PLACED
        set local [odb::dbNet_create $block clknet_deskew_$deskewed]
        $local setSigType CLOCK
        $iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $local
        $iterm connect $local
        puts [format "eco: %s clocks %.3f ns ahead of the register mean, gets %s" $name \
            [expr {$deficit + $port_target}] $master]
    }
    if {$moved == 0} {
        break
    }
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(OBJECTS_DIR)/5_4_eco_before_$corner.spef
    }
}
port_spread [dict values $port_pins] estimate
puts "eco: port register delay cells added: $deskewed, registers moved up: $advanced"

repair_design -slew_margin $::env(RSP_ECO_SLEW_MARGIN) -cap_margin $::env(RSP_ECO_CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(RSP_ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(RSP_ECO_SETUP_MARGIN) -verbose

# ============================================================================
# Legalisation
# ============================================================================

# Cells that kept their master are locked, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_master $name] && [dict get $start_master $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Changed cells and nets
set added   0
set resized 0
set moved   0
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_master $name]} {
        incr added
    } elseif {[dict get $start_master $name] ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {[dict get $start_location $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        incr moved
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set removed 0
foreach name [dict keys $start_master] {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net])} {
        dict set touched $name $net
    }
}
puts "eco: $added cells added, $resized resized, $moved moved, $removed removed, [dict size $touched] nets to route"

# ============================================================================
# Routing
# ============================================================================

set changed [expr {$added + $resized + $moved + $removed + [dict size $touched] > 0}]
set drc_report     $reports/5_4_eco_drc.rpt
set violations     0
set antenna_rounds 0
set antenna_nets   0
set antenna_diodes 0

if {$changed} {
    # Global route
    # The global router skips every net that has wires, so only the nets whose wires are
    # destroyed here are routed again, and the rest keep their wires and guides. Its
    # incremental mode stops the repair (GRT-0703 on swapped pins, GRT-0013 on merged
    # nets), so it is not used.
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    source $::env(FASTROUTE_TCL)
    global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $reports/congestion_eco.rpt

    file delete -force $drc_report
    set route_args [list -output_drc $drc_report -verbose 1]
    if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
        lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
    }
    detailed_route {*}$route_args

    # Antenna repair
    # Rerouted long nets can break the antenna rule again, and each round costs the
    # router's first passes once more.
    set cell_count [llength [$block getInsts]]
    while {[check_antennas] > 0 && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
        incr antenna_rounds
        repair_antennas
        detailed_route {*}$route_args
    }
    set antenna_nets   [check_antennas -report_file $reports/5_4_eco_antennas.log]
    set antenna_diodes [expr {[llength [$block getInsts]] - $cell_count}]

    if {[file exists $drc_report]} {
        set handle     [open $drc_report]
        set violations [llength [lsearch -all [split [read $handle] \n] "violation type:*"]]
        close $handle
    }

    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose

    if {$violations > 0 || ![design_is_routed]} {
        write_db $results/5_4_eco_failed.odb
        error "eco: detailed routing left $violations violations or unrouted nets, see $drc_report"
    }

    write_db $results/5_4_eco.odb
    read_extraction $results/5_4_eco.odb 5_4_eco_after
} else {
    file copy -force $results/5_3_fillcell.odb $results/5_4_eco.odb
}
set after [timing_figures]
set leads_after [sram_leads after]
set port_after [port_spread [dict values $port_pins] after]
report_checks -path_delay max -group_path_count 1 -format end

# The finishing stage reads 5_route.odb
file copy -force $results/5_4_eco.odb $results/5_route.odb

# ============================================================================
# Record
# ============================================================================

set record [open $reports/5_4_eco.rpt w]
if {$changed} {
    puts $record "ECO on 5_3_fillcell.odb, written as 5_4_eco.odb and 5_route.odb"
} else {
    puts $record "ECO on 5_3_fillcell.odb: nothing to repair, database passed through unchanged"
}
puts $record ""
puts $record [format "%-28s %12s %12s" Figure Before After]
foreach corner $::env(CORNERS) {
    foreach check {setup hold} {
        foreach figure {worst wns tns} {
            puts $record [format "%-28s %12.3f %12.3f" "$check $figure $corner (ns)" \
                [dict get $before $corner $check $figure] [dict get $after $corner $check $figure]]
        }
    }
}
foreach {figure label} {
    setup_endpoints "setup endpoints failing"
    hold_endpoints  "hold endpoints failing"
    slew            "slew violations"
    capacitance     "capacitance violations"
    fanout          "fanout violations"
} {
    puts $record [format "%-28s %12d %12d" $label [dict get $before $figure] [dict get $after $figure]]
}
puts $record ""
puts $record [format "%-28s %12d" "cells added" $added]
puts $record [format "%-28s %12d" "cells resized" $resized]
puts $record [format "%-28s %12d" "cells moved" $moved]
puts $record [format "%-28s %12d" "cells removed" $removed]
puts $record [format "%-28s %12d" "nets rerouted" [dict size $touched]]
puts $record [format "%-28s %12d" "antenna repair rounds" $antenna_rounds]
puts $record [format "%-28s %12d" "antenna diodes added" $antenna_diodes]
puts $record [format "%-28s %12d" "antenna nets" $antenna_nets]
puts $record [format "%-28s %12d" "route violations" $violations]
puts $record [format "%-28s %12d" "SRAM leaf cells bypassed" $bypassed]
puts $record [format "%-28s %12d" "SRAM leaf cells swapped" $swapped]
puts $record [format "%-28s %12d" "port delay cells added" $deskewed]
puts $record [format "%-28s %12d" "port registers moved up" $advanced]
foreach corner {slow fast} {
    puts $record [format "%-28s %12.3f %12.3f" "port skew clk $corner (ns)" \
        [dict get $port_before $corner] [dict get $port_after $corner]]
}
dict for {name lead} $leads_after {
    puts $record [format "%-28s %12.3f" "SRAM lead [file dirname $name] (ns)" $lead]
}
puts $record [format "%-28s %12d" "runtime (s)" [expr {[clock seconds] - $started}]]
close $record

set handle [open $reports/5_4_eco.rpt]
puts [read $handle]
close $handle
