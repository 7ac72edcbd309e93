# ============================================================================
# check_sram_lead.tcl : SRAM clock lead over the A_DOUT capture registers
# ============================================================================

# RSP_DB, RSP_CORNER (slow), RSP_MIN_LEAD in ns; optional RSP_SPEF, RSP_MACRO_LIBS
set root [file dirname [file dirname [file normalize [info script]]]]
set kit  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(RSP_CORNER)
set names  {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set suffix [dict get $names $corner]
set macro_suffix [string map {m40C m55C} $suffix]
if {[info exists ::env(RSP_MACRO_LIBS)]} {
    set macro_libs $::env(RSP_MACRO_LIBS)
} else {
    set macro_libs $root/build/rsp/macro_libs
}

read_db $::env(RSP_DB)
read_liberty $kit/lib/sg13g2_stdcell_${suffix}.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty $macro_libs/${macro}_${macro_suffix}.lib
}
set ::clock_tree_built 1
set ::env(RSP_MODE) func
read_sdc $root/flow/rsp.sdc
if {[info exists ::env(RSP_SPEF)] && $::env(RSP_SPEF) ne ""} {
    read_spef $::env(RSP_SPEF)
} else {
    source $kit/setRC.tcl
    estimate_parasitics -placement
}

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
        puts "FAIL sram lead: no clock arrival at [get_full_name $pin]"
        exit 1
    }
    return $value
}

# Capture registers
# Found forward from the A_DOUT nets through repeaters and logic, as far as the first flops.
set block  [ord::get_db_block]
set failed 0
set count  0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr count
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
                    lappend capture [arrival [get_pins "[$load getName]/CLK"]]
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
        puts "FAIL sram lead: no capture register behind [$inst getName]"
        set failed 1
        continue
    }
    set first [tcl::mathfunc::min {*}$capture]
    set sram  [arrival [get_pins "[$inst getName]/A_CLK"]]
    set lead  [expr {$first - $sram}]
    set verdict [expr {$lead >= $::env(RSP_MIN_LEAD) ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        set failed 1
    }
    puts [format "%s sram lead: %-18s A_CLK %.3f ns, first of %d capture registers %.3f ns, lead %.3f ns (at least %.2f)" \
        $verdict [$inst getName] $sram [llength $capture] $first $lead $::env(RSP_MIN_LEAD)]
}
if {$count != 8} {
    puts "FAIL sram lead: $count SRAMs found, 8 expected"
    set failed 1
}
exit $failed
