# ============================================================================
# sdc.tcl : Hand-off SDC of one mode and corner, and the timing-model constraints
# ============================================================================

# RSP_DB=rsp.odb RSP_SPEF=rsp_max.spef RSP_CORNER=slow|fast RSP_MODE=func|shift RSP_OUT=rsp_func_slow.sdc \
#     [RSP_MODEL_OUT=model_slow.sdc] RSP_MACRO_LIBS=... openroad -exit -no_init flow/views/sdc.tcl
#
# flow/rsp.sdc is read as sign-off reads it (routed parasitics, propagated clocks). Its port budgets count from the
# mean clock arrival at the registers, through a reference register clock pin and the sign-off tool's own
# /opt/signoff/sdc.tcl. Integration has neither, so the hand-off SDC gives each port delay as a number from the
# clock port edge. OpenSTA takes the late arrival at the reference pin for -max and the early one for -min, at
# inputs and outputs alike, with no reconvergence credit, so:
#     input  -max: budget + late arrival      input  -min: budget + early arrival
#     output -max: budget - late arrival      output -min: budget - early arrival
# The arrivals differ by corner, so there is one file per mode and corner. The rest (clocks, uncertainties,
# case analysis, environment, exceptions) is that of rsp.sdc for the mode, with its reasons.
#
# RSP_MODEL_OUT also writes the constraints of write_timing_model: the functional ones without driving cells
# (write_timing_model would count a port's driving cell into every arc of the port, the clock ports' into every
# arc), with a fixed input slew instead, without clock uncertainty (the chip adds its own) and without port
# delays (write_timing_model sets its own), and with scan_en left free, so that the model carries the scan_in
# and scan_en arcs beside the functional ones.

set root   [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set kit    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(RSP_CORNER)
set mode   $::env(RSP_MODE)
set here   [pwd]
foreach name {RSP_DB RSP_SPEF RSP_OUT RSP_MODEL_OUT RSP_MACRO_LIBS} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        set ::env($name) [file normalize $::env($name)]
    }
}

set corners {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C "1.08 V, 125 C, max RC"}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C "1.32 V, -40 C, min RC"}
}
lassign [dict get $corners $corner] stdcell_view macro_view corner_text

read_liberty $kit/lib/$stdcell_view.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty $::env(RSP_MACRO_LIBS)/${macro}_$macro_view.lib
}
read_db $::env(RSP_DB)
# The layout is flat, so the slashes in the SPEF names are part of them and the divider is |
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(RSP_SPEF)] 1]
read_spef $::env(RSP_SPEF)
sta::set_path_divider /

set ::clock_tree_built 1
set ::env(RSP_MODE) $mode
cd $root
source flow/rsp.sdc
cd $here

# ============================================================================
# Arrival at the reference pins
# ============================================================================

sta::worst_slack_cmd max
sta::worst_slack_cmd min

set late  {}
set early {}
set references {}
foreach {key pin} [array get ::clock_arrival::chosen] {
    lassign [split $key ,] clock
    set vertex [lindex [$pin vertices] 0]
    foreach {side store} {max late min early} {
        set found [::clock_arrival::edges $vertex rise $side]
        set time ""
        dict for {tag seconds} $found {
            if {[lindex $tag 0] eq $clock && [lindex $tag 2] eq "rise"} {
                set time [sta::time_sta_ui $seconds]
            }
        }
        if {$time eq ""} {
            error "views sdc: no $side arrival of $clock at [sta::get_full_name $pin]"
        }
        dict set $store $clock $time
    }
    dict set references $clock [sta::get_full_name $pin]
}
foreach clock {clk hclk} {
    if {![dict exists $late $clock]} {
        error "views sdc: rsp.sdc gave $clock no reference pin"
    }
    puts [format "views sdc: %s %s %s reference %s, early %.4f ns, late %.4f ns" $mode $corner $clock \
        [dict get $references $clock] [dict get $early $clock] [dict get $late $clock]]
}

# ============================================================================
# Port delays as sign-off read them
# ============================================================================

set effective $::env(RSP_OUT).effective
write_sdc -no_timestamp $effective
set text [string map {"\\\n" " "} [read [set file [open $effective]]]]
close $file
file delete $effective

# {kind clock side} -> list of {port value}
set delays {}
foreach line [split $text \n] {
    if {![regexp {^set_(input|output)_delay\s+(\S+)\s+(.*)$} $line -> kind value rest]} {
        continue
    }
    if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $rest -> clock]} {
        error "views sdc: a port delay without a clock: $line"
    }
    if {[regexp {\-clock_fall|\-network_latency_included|\-source_latency_included} $rest]} {
        error "views sdc: a port delay this writer does not convert: $line"
    }
    if {![regexp {\[get_ports \{(.*)\}\]\s*$} $rest -> ports]} {
        error "views sdc: a port delay not on ports: $line"
    }
    set sides {max min}
    if {[regexp {(^|\s)-max(\s|$)} $rest]} {
        set sides max
    } elseif {[regexp {(^|\s)-min(\s|$)} $rest]} {
        set sides min
    }
    set referenced [regexp {\-reference_pin} $rest]
    foreach side $sides {
        set shift 0.0
        if {$referenced} {
            set shift [dict get [expr {$side eq "max" ? $late : $early}] $clock]
        }
        set number [expr {$kind eq "input" ? $value + $shift : $value - $shift}]
        foreach port $ports {
            dict lappend delays [list $kind $clock $side] [list $port [format %.4f $number]]
        }
    }
}

# ============================================================================
# Writing
# ============================================================================

proc port_lines {delays} {
    set lines {}
    foreach kind {input output} {
        foreach clock {clk hclk} {
            foreach side {max min} {
                set key [list $kind $clock $side]
                if {![dict exists $delays $key]} {
                    continue
                }
                # One line for each value, ports sorted
                set by_value {}
                foreach entry [dict get $delays $key] {
                    dict lappend by_value [lindex $entry 1] [lindex $entry 0]
                }
                foreach value [lsort -real [dict keys $by_value]] {
                    set ports [lsort -dictionary -unique [dict get $by_value $value]]
                    lappend lines "set_${kind}_delay -clock $clock -$side $value -add_delay \[get_ports {$ports}\]"
                }
            }
        }
    }
    return [join $lines \n]
}

proc constraints {mode delays late early references what} {
    set model [expr {$what eq "model"}]
    if {$mode eq "shift"} {
        set clk_period  50.0
        set hclk_period 50.0
    } else {
        set clk_period  8.5106
        set hclk_period 20.8333
    }
    set out {}
    lappend out "# Clocks: asynchronous to each other; the block's clock tree is built, so its latency is propagated"
    lappend out "create_clock -name clk  -period $clk_period  \[get_ports clk\]"
    lappend out "create_clock -name hclk -period $hclk_period \[get_ports hclk\]"
    lappend out "set_propagated_clock \[get_clocks {clk hclk}\]"
    if {!$model} {
        lappend out "set_clock_uncertainty -setup 0.25 \[get_clocks clk\]"
        lappend out "set_clock_uncertainty -setup 0.60 \[get_clocks hclk\]"
        lappend out "set_clock_uncertainty -hold  0.05 \[get_clocks {clk hclk}\]"
    }
    lappend out ""
    lappend out "# Test controls"
    if {$model} {
        lappend out "# Functional timing with the reset bypass off; scan_en is left free, so that the model carries the"
        lappend out "# arcs of scan_in and scan_en beside the functional ones"
        lappend out "set_case_analysis 0 \[get_ports test_mode\]"
    } elseif {$mode eq "shift"} {
        lappend out "# Shift mode: test_mode bypasses the reset synchronizers. scan_en stays free, because it switches between"
        lappend out "# shift and capture within this mode and is timed by its port budget."
        lappend out "set_case_analysis 1 \[get_ports test_mode\]"
    } else {
        lappend out "# Functional mode: scan and test logic is inactive"
        lappend out "set_case_analysis 0 \[get_ports {scan_en test_mode}\]"
    }
    lappend out ""
    lappend out "# Electrical environment"
    lappend out "set_load 0.020 \[all_outputs\]"
    if {$model} {
        lappend out "# No driving cell: write_timing_model would count its delay into every arc of the port, and the chip"
        lappend out "# times its own driver into the model's pin capacitance. The arcs hold for this input slew and an"
        lappend out "# ideal clock edge at the clock ports."
        lappend out "set_input_transition 0.10 \[all_inputs -no_clocks\]"
    } else {
        lappend out "set_driving_cell -lib_cell sg13g2_buf_4 -pin X \[get_ports {clk hclk}\]"
        lappend out "set_driving_cell -lib_cell sg13g2_buf_4 -pin X \[all_inputs -no_clocks\]"
    }
    lappend out "set_max_fanout 8 \[current_design\]"
    lappend out "# On-chip variation inside the block, early and late, on cells and nets"
    lappend out "set_timing_derate -early -cell_delay 0.95"
    lappend out "set_timing_derate -late  -cell_delay 1.05"
    lappend out "set_timing_derate -early -net_delay  0.95"
    lappend out "set_timing_derate -late  -net_delay  1.05"
    lappend out ""
    if {!$model} {
        lappend out "# Port budgets. rsp.sdc counts them from the mean clock arrival at the block's registers (Interface, section 1),"
        lappend out "# through the register clock pin nearest that mean. Here they count from the clock port edge:"
        foreach clock {clk hclk} {
            lappend out [format "#   %-4s reference %s, arrival early %.4f ns, late %.4f ns" $clock \
                [dict get $references $clock] [dict get $early $clock] [dict get $late $clock]]
        }
        lappend out "#   input -max budget + late, -min budget + early; output -max budget - late, -min budget - early"
        lappend out [port_lines $delays]
        lappend out ""
    }
    lappend out "# Asynchronous inputs"
    lappend out "# rst_n asserts asynchronously and is released through the reset synchronizer, so only a bound of one core period applies"
    lappend out "set_max_delay 8.5106 -ignore_clock_latency -from \[get_ports rst_n\]"
    lappend out "# Removal is not checked for rst_n because its release is retimed by the synchronizer"
    lappend out "set_false_path -hold -from \[get_ports rst_n\]"
    lappend out "# bist_start is sampled by a two-flop synchronizer, so only a bound of one core period applies"
    lappend out "set_max_delay 8.5106 -ignore_clock_latency -from \[get_ports bist_start\]"
    lappend out "# The synchronizer also makes a hold check on bist_start meaningless"
    lappend out "set_false_path -hold -from \[get_ports bist_start\]"
    lappend out ""
    lappend out "# Clock crossings"
    lappend out "# The bus bridge passes request and acknowledge toggles through synchronizers and holds address and data stable"
    lappend out "# meanwhile, so paths between the asynchronous clocks are bounded to one core period instead of being timed."
    lappend out "# In shift mode the core period is 50 ns, which also bounds scan_en from either clock's budget into the other's flops."
    lappend out "set_max_delay $clk_period -ignore_clock_latency -from \[get_clocks clk\]  -to \[get_clocks hclk\]"
    lappend out "set_max_delay $clk_period -ignore_clock_latency -from \[get_clocks hclk\] -to \[get_clocks clk\]"
    lappend out "# Hold is meaningless between asynchronous clocks"
    lappend out "set_false_path -hold -from \[get_clocks clk\]  -to \[get_clocks hclk\]"
    lappend out "set_false_path -hold -from \[get_clocks hclk\] -to \[get_clocks clk\]"
    lappend out "# hresetn also clears the core-side ready flag of the bridge. Its bound starts at the port, after the 9.4 ns that"
    lappend out "# the fabric takes, so it is given the fabric budget plus one core period."
    lappend out "set_max_delay 17.9106 -ignore_clock_latency -from \[get_ports hresetn\] -to \[get_clocks clk\]"
    return [join $out \n]
}

set header [list \
    "# ============================================================================" \
    "# [file tail $::env(RSP_OUT)] : Hand-off constraints of rsp, mode $mode, $corner corner ($corner_text)" \
    "# ============================================================================" \
    "" \
    "# Written by flow/views/sdc.tcl from flow/rsp.sdc (RSP_MODE=$mode) on the routed database with its $corner" \
    "# parasitics. Stands alone: no file of the sign-off tool is sourced. Port slacks under it equal those under" \
    "# rsp.sdc (make check-model). The timing models rsp_slow.lib and rsp_fast.lib come from the func constraints" \
    "# without driving cells, uncertainty and port delays, with a 0.1 ns input slew and scan_en left free." \
    ""]
set file [open $::env(RSP_OUT) w]
puts $file [join $header \n]
puts $file [constraints $mode $delays $late $early $references handoff]
close $file
puts "views sdc: wrote $::env(RSP_OUT), [llength [dict keys $delays]] groups of port delays"

if {[info exists ::env(RSP_MODEL_OUT)] && $::env(RSP_MODEL_OUT) ne ""} {
    set file [open $::env(RSP_MODEL_OUT) w]
    puts $file "# Constraints of write_timing_model for rsp at the $corner corner, written by flow/views/sdc.tcl\n"
    puts $file [constraints func $delays $late $early $references model]
    close $file
    puts "views sdc: wrote $::env(RSP_MODEL_OUT)"
}
