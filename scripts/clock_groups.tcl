# ============================================================================
# clock_groups.tcl : Class every instance by its place in the clock tree
# ============================================================================

# RSP_DB, RSP_OUT (tsv of instance, master, class, unit)
read_db $::env(RSP_DB)
set block [ord::get_db_block]

# Clock cells above the unit gates
# A walk from the clk port through buffers and inverters stops at clock gates and sinks.
set above [dict create]
set gates [dict create]
set sinks [dict create]
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *slgcp* $master] || [string match *lgcp* $master]} {
            dict set gates [$inst getName] 1
        } elseif {[regexp {sg13g2_(buf|inv|dlygate)} $master]} {
            if {![dict exists $above [$inst getName]]} {
                dict set above [$inst getName] 1
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            }
        } else {
            dict set sinks [$inst getName] above
        }
    }
}

# Clock cells below the gates, each with the nearest gate above it
set below [dict create]
set queue {}
foreach name [dict keys $gates] {
    foreach out [[$block findInst $name] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [list [$out getNet] $name]
        }
    }
}
while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net gate
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set name   [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match *lgcp* $master]} {
            if {![dict exists $gates $name]} {
                dict set gates $name 1
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [list [$out getNet] $name]
                }
            }
        } elseif {[regexp {sg13g2_(buf|inv|dlygate)} $master]} {
            if {![dict exists $below $name] && ![dict exists $above $name]} {
                dict set below $name $gate
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [list [$out getNet] $gate]
                    }
                }
            }
        } else {
            dict set sinks $name below
        }
    }
}

# Table
set file [open $::env(RSP_OUT) w]
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $above $name]} {
        set class clock_above
    } elseif {[dict exists $below $name]} {
        set class clock_below:[dict get $below $name]
    } elseif {[dict exists $gates $name]} {
        set class clock_gate
    } elseif {[dict exists $sinks $name]} {
        set class sink_[dict get $sinks $name]
    } else {
        set class other
    }
    puts $file "$name\t$master\t$class"
}
close $file
puts "above [dict size $above] below [dict size $below] gates [dict size $gates] sinks [dict size $sinks]"
