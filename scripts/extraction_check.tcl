# ============================================================================
# extraction_check.tcl : SRAM input hold and net loads of one corner
# ============================================================================

# RSP_DB, RSP_CORNER (slow or fast), RSP_OUT (file prefix); RSP_SPEF, else the global-route estimate
set root   [file dirname [file dirname [file normalize [info script]]]]
set kit    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(RSP_CORNER)
set out    $::env(RSP_OUT)

set corners {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corners $corner]} {
    puts "FAIL extraction check: unknown corner $corner"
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
    puts "FAIL extraction check: database $::env(RSP_DB) not found"
    exit 1
}
read_db $::env(RSP_DB)
read_liberty $kit/lib/$stdcell_view.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty $macro_libs/${macro}_$macro_view.lib
}

# The flow-only SRAM hold uncertainty is left out, so that both views carry the same constraints
set ::clock_tree_built 1
set ::env(RSP_MODE) func
read_sdc $root/flow/rsp.sdc

# ============================================================================
# Parasitics
# ============================================================================

# Layer values are taken from the post-global-route hook itself, so that a change there is checked as made
if {[info exists ::env(RSP_SPEF)] && $::env(RSP_SPEF) ne ""} {
    read_spef $::env(RSP_SPEF)
    set parasitics "SPEF [file tail $::env(RSP_SPEF)]"
} else {
    source $kit/setRC.tcl
    set hook [open $root/flow/grt_repair.tcl]
    set text [read $hook]
    close $hook
    if {![regexp {foreach \{corner layer resistance capacitance\} \{([^\}]*)\}} $text -> fitted]} {
        puts "FAIL extraction check: no layer values found in flow/grt_repair.tcl"
        exit 1
    }
    set layers 0
    foreach {fit_corner layer resistance capacitance} $fitted {
        if {$fit_corner eq $corner} {
            set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
            puts [format "layer %-7s %.3f fF/um" $layer [expr {$capacitance * 1000}]]
            incr layers
        }
    }
    if {$layers == 0} {
        puts "FAIL extraction check: no $corner values in flow/grt_repair.tcl"
        exit 1
    }
    estimate_parasitics -global_routing -spef_file $out.spef
    set parasitics "global-route estimate, $layers fitted layers"
}
puts "corner $corner, [file tail $::env(RSP_DB)], parasitics: $parasitics"

# ============================================================================
# Hold at the SRAM inputs
# ============================================================================

set pins_file [open $out.pins.tsv w]
set timed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [string match *CLK [$mterm getName]]} {
            continue
        }
        set name "[$inst getName]/[$mterm getName]"
        set paths [find_timing_paths -to [get_pins $name] -path_delay min -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths] == 0} {
            continue
        }
        puts $pins_file [format "%s\t%.4f" $name [get_property [lindex $paths 0] slack]]
        incr timed
    }
}
close $pins_file
puts "SRAM input pins with a hold check: $timed"

# ============================================================================
# Signal nets
# ============================================================================

set nets_file [open $out.nets.tsv w]
foreach net [[ord::get_db_block] getNets] {
    puts $nets_file [format "%s\t%s\t%d" [$net getName] [$net getSigType] [llength [$net getITerms]]]
}
close $nets_file

if {$timed == 0} {
    puts "FAIL extraction check: no SRAM input pin has a hold check"
    exit 1
}
puts "DONE extraction check $corner"
