# ============================================================================
# check_model_sta.tcl : Port slacks of the flat netlist or of the timing model
# ============================================================================

# Run by scripts/check_model.py, once per corner and side:
#   RSP_SIDE=flat  RSP_LIBS="..." RSP_NETLIST=rsp.v RSP_SPEF=... RSP_SDC=model.sdc RSP_PORTS=ports.txt RSP_OUT=flat.tsv
#   RSP_SIDE=model RSP_LIBS=rsp_slow.lib RSP_NETLIST=wrapper.v RSP_SDC=model.sdc RSP_PORTS=ports.txt RSP_OUT=model.tsv
#       sta -no_init -exit scripts/check_model_sta.tcl
#
# Both sides get the constraints the model was written from, and a zero delay on each port against its clock. The
# setup and hold slack at an input then differ between the sides by the difference of the setup and hold values,
# and at an output by the difference of the clock-to-output delays. The model side takes the derates as the chip
# would: on the delay arcs of the model (clock-to-output), not on its setup and hold values.

set side $::env(RSP_SIDE)

foreach lib $::env(RSP_LIBS) {
    read_liberty $lib
}
read_verilog $::env(RSP_NETLIST)
if {$side eq "model"} {
    link_design rsp_wrapper
} else {
    link_design rsp
}
if {$side eq "flat"} {
    # The layout is flat, so the slashes in the SPEF names are part of them and the divider is |
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(RSP_SPEF)] 1]
    read_spef $::env(RSP_SPEF)
    sta::set_path_divider /
}
read_sdc $::env(RSP_SDC)
# RSP_DERATES=none times both sides without on-chip variation. write_timing_model leaves the derates out of the
# model's arcs, so this shows what the model holds; the sign-off derates show what it misses.
if {[info exists ::env(RSP_DERATES)] && $::env(RSP_DERATES) eq "none"} {
    set_timing_derate -early -cell_delay 1.0
    set_timing_derate -late  -cell_delay 1.0
    set_timing_derate -early -net_delay  1.0
    set_timing_derate -late  -net_delay  1.0
}

# port kind clock [group], one a line. With group, the setup slack is that of the paths in the port's own clock group:
# the port also reaches registers of the other clock, which the constraints bound by a set_max_delay
# -ignore_clock_latency that a model arc cannot hold.
set relations {}
set file [open $::env(RSP_PORTS)]
foreach line [split [read $file] \n] {
    if {[llength $line] >= 3} {
        lappend relations $line
    }
}
close $file

foreach relation $relations {
    lassign $relation name kind clock
    set port [get_ports -quiet $name]
    if {![llength $port]} {
        puts "MISSING $name"
        continue
    }
    if {$kind eq "input"} {
        set_input_delay 0.0 -clock $clock $port
    } else {
        set_output_delay 0.0 -clock $clock $port
    }
}

set out [open $::env(RSP_OUT) w]
proc group_slack {port clock property} {
    lassign [split $property _] - side edge
    set paths [find_timing_paths -${edge}_from $port -path_delay $side -path_group $clock -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return none
    }
    return [get_property [lindex $paths 0] slack]
}

foreach relation $relations {
    lassign $relation name kind clock group
    set port [get_ports -quiet $name]
    if {![llength $port]} {
        continue
    }
    set values {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        # Hold between the clocks is a false path, so only setup needs the group
        if {$group eq "group" && [string match slack_max_* $property]} {
            set value [group_slack $port $clock $property]
        } else {
            set value [get_property $port $property]
        }
        # An unconstrained port has an infinite slack
        if {![string is double -strict $value] || abs($value) > 1e6} {
            set value none
        }
        lappend values $value
    }
    puts $out [join [concat $name $kind $clock $values] \t]
}
close $out
puts "check_model_sta: $side, [llength $relations] ports"
