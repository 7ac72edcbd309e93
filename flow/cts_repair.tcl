# ============================================================================
# cts_repair.tcl : Port budgets on the built tree, then repair
# ============================================================================

# The port budgets count from the mean clock arrival, which exists only now
set ::clock_tree_built 1
source $::env(RSP_SDC)

# SRAM hold margin
# An SRAM's hold time climbs as its input slew sharpens, and extracted hold at the SRAM
# inputs came out up to 0.21 ns below the global-route estimate. The flow alone widens
# the hold uncertainty at their clock pins, and write_sdc carries it to global routing.
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_clock_pins [get_pins [$inst getName]/A_CLK] [get_pins [$inst getName]/A_BIST_CLK]
    }
}
set_clock_uncertainty -hold $::env(RSP_SRAM_HOLD_UNCERTAINTY) $sram_clock_pins

# Clock fanout
# A small H-tree gets no buffers at its short branch points, so its root can drive all
# 16 leaf buffers. Each clock net over the Liberty fanout limit is split by position.
set block        [ord::get_db_block]
set fanout_limit 8
set split_count  0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set loads  {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads [list {*}[[$iterm getInst] getLocation] $iterm]
        }
    }
    if {$driver eq "" || [llength $loads] <= $fanout_limit} {
        continue
    }

    set master [[$driver getInst] getMaster]
    set groups [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
    set size   [expr {([llength $loads] + $groups - 1) / $groups}]
    set loads  [lsort -integer -index 0 $loads]
    for {set start 0} {$start < [llength $loads]} {incr start $size} {
        set group [lrange $loads $start [expr {$start + $size - 1}]]
        incr split_count
        set buffer [odb::dbInst_create $block $master clkbuf_split_$split_count]
        set branch [odb::dbNet_create $block clknet_split_$split_count]
        $branch setSigType CLOCK
        set x 0
        set y 0
        foreach load $group {
            incr x [lindex $load 0]
            incr y [lindex $load 1]
        }
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $net
            } elseif {[$iterm isOutputSignal]} {
                $iterm connect $branch
            }
        }
        foreach load $group {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $branch
        }
    }
    puts "Clock net [$net getName]: [llength $loads] loads split over $groups buffers"
}

# Early SRAM branch and port register deskew
# The port budgets count from the mean arrival of the port registers, so the SDC is read again.
estimate_parasitics -placement
source $::env(RSP_FLOW)/clock_branches.tcl
source $::env(RSP_SDC)
set_clock_uncertainty -hold $::env(RSP_SRAM_HOLD_UNCERTAINTY) $sram_clock_pins

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
