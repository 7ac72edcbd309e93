# ============================================================================
# report_hold_paths.tcl : Slack of the processing hold and inverse broadcast
# ============================================================================

# Run once per corner, each in its own session:
#   RSP_DB=... RSP_CORNER=slow|fast [RSP_SPEF=...] openroad -exit -no_init scripts/report_hold_paths.tcl

set root   [file dirname [file dirname [file normalize [info script]]]]
set kit    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(RSP_CORNER)

set corners {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corners $corner]} {
    puts "FAIL hold paths: unknown corner $corner"
    exit 1
}
lassign [dict get $corners $corner] stdcell_view macro_view

if {[info exists ::env(RSP_MACRO_LIBS)]} {
    set macro_libs $::env(RSP_MACRO_LIBS)
} else {
    set macro_libs $root/build/rsp/macro_libs
}

# ============================================================================
# Design
# ============================================================================

if {![file exists $::env(RSP_DB)]} {
    puts "FAIL hold paths: database $::env(RSP_DB) not found"
    exit 1
}
read_db $::env(RSP_DB)
read_liberty $kit/lib/$stdcell_view.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty $macro_libs/${macro}_$macro_view.lib
}

# A database with a clock tree is timed with propagated clocks
set stage [string range [file tail $::env(RSP_DB)] 0 1]
if {$stage in {4_ 5_ 6_}} {
    set ::clock_tree_built 1
}
set ::env(RSP_MODE) func
read_sdc $root/flow/rsp.sdc

if {[info exists ::env(RSP_SPEF)] && $::env(RSP_SPEF) ne ""} {
    read_spef $::env(RSP_SPEF)
    set parasitics "SPEF"
} elseif {$stage in {3_ 4_ 5_}} {
    source $kit/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
} else {
    set parasitics "none"
}

# ============================================================================
# Start and end points
# ============================================================================

set register_names {}
foreach cell [all_registers -cells] {
    dict set register_names [get_full_name $cell] $cell
}

proc registers {patterns} {
    global register_names
    set found {}
    dict for {name cell} $register_names {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $cell
                break
            }
        }
    }
    return $found
}

proc pins_named {cells name} {
    set found {}
    foreach cell $cells {
        set pin [get_pins -quiet "[get_full_name $cell]/$name"]
        if {[llength $pin]} {
            lappend found $pin
        }
    }
    return $found
}

# Replica flops of rsp_hold, without the request flop that feeds them. RSP_PLANT_FAULT looks for them under a
# wrong name, to see the report fail.
set hold_patterns {hold.* hold/*}
if {[info exists ::env(RSP_PLANT_FAULT)]} {
    set hold_patterns {hold_unit.*}
}
set replicas {}
foreach cell [registers $hold_patterns] {
    if {![string match *hold_request* [get_full_name $cell]]} {
        lappend replicas $cell
    }
}

set gates       [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp*" *]
set macros      [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
set flops       [dict values $register_names]
set gate_pins   [pins_named $gates GATE]
set enable_pins [pins_named $macros A_MEN]
set data_pins   [pins_named $flops D]

# A_MEN is driven by a register in the wrappers' users, so the hold reaches it through that register's D pin
set men_registers {}
foreach pin $enable_pins {
    foreach cell [get_fanin -to $pin -startpoints_only -only_cells -flat] {
        if {[dict exists $register_names [get_full_name $cell]]} {
            lappend men_registers $cell
        }
    }
}
set enable_pins [concat $enable_pins [pins_named [lsort -unique $men_registers] D]]

set inverse [registers {ldl/* ldl.*}]
set copies  [registers {g_lane*lane/element* g_lane*lane.element*}]
set copy_pins [pins_named $copies D]

puts [format "matched: %d replica flops, %d clock gates, %d SRAM enable pins and their registers, %d register D pins, %d LDL flops, %d copy flops" \
    [llength $replicas] [llength $gate_pins] [llength $enable_pins] [llength $data_pins] [llength $inverse] [llength $copy_pins]]

# ============================================================================
# Slack per group
# ============================================================================

set failed 0

proc worst_slack {from to delay} {
    set paths [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

proc report_group {name from to} {
    global failed corner
    if {[llength $from] == 0 || [llength $to] == 0} {
        puts [format "FAIL %-24s %-4s  matches nothing (%d start, %d end points)" $name $corner [llength $from] [llength $to]]
        set failed 1
        return
    }
    set setup [worst_slack $from $to max]
    set hold  [worst_slack $from $to min]
    if {$setup eq "" || $hold eq ""} {
        puts [format "FAIL %-24s %-4s  no timed path" $name $corner]
        set failed 1
        return
    }
    set verdict [expr {$setup >= 0 && $hold >= 0 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        set failed 1
    }
    puts [format "%s %-24s %-4s  setup %8.3f ns  hold %8.3f ns" $verdict $name $corner \
        $setup $hold]
}

puts "corner $corner, mode func, parasitics: $parasitics"
report_group "hold to clock gates"  $replicas $gate_pins
report_group "hold to SRAM enables"  $replicas $enable_pins
report_group "hold to registers"    $replicas $data_pins
report_group "inverse broadcast"    $inverse  $copy_pins

exit $failed
