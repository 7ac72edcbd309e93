# ============================================================================
# model.tcl : Liberty timing model of rsp at one corner
# ============================================================================

# RSP_DB=rsp.odb RSP_SPEF=rsp_max.spef RSP_CORNER=slow|fast RSP_SDC=model_slow.sdc RSP_OUT=rsp_slow.lib \
#     RSP_MACRO_LIBS=... openroad -exit -no_init flow/views/model.tcl
#
# One corner only in the session: with several loaded, write_timing_model gives the fast view the slow
# clock-to-output. The constraints (flow/views/sdc.tcl, RSP_MODEL_OUT) have no driving cell on the clock ports,
# which write_timing_model would count into every arc.

set kit    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(RSP_CORNER)

set corners {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corners $corner] stdcell_view macro_view

read_liberty $kit/lib/$stdcell_view.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty $::env(RSP_MACRO_LIBS)/${macro}_$macro_view.lib
}
read_db $::env(RSP_DB)
# The layout is flat, so the slashes in the SPEF names are part of them and the divider is |
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(RSP_SPEF)] 1]
read_spef $::env(RSP_SPEF)
sta::set_path_divider /
read_sdc $::env(RSP_SDC)

write_timing_model -library_name rsp_$corner -cell_name rsp $::env(RSP_OUT)

# What the arcs hold, in the library's comment
set file [open $::env(RSP_OUT)]
set text [read $file]
close $file
set note "rsp, $corner corner, written by write_timing_model from the routed database with its parasitics. Setup, hold\
    and clock-to-output hold no on-chip variation: write_timing_model leaves set_timing_derate out. Clock ports ideal,\
    data inputs at 0.1 ns slew, scan_en free, test_mode 0."
if {![regsub {comment\s*:\s*"";} $text "comment : \"$note\";" text]} {
    error "views model: no comment attribute in $::env(RSP_OUT)"
}
set file [open $::env(RSP_OUT) w]
puts -nonewline $file $text
close $file
