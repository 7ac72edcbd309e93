# ============================================================================
# spef.tcl : Routed parasitics of one corner for chip integration
# ============================================================================

# RSP_DB=6_final.odb RSP_RC=max|min RSP_OUT=file.spef openroad -exit -no_init flow/views/spef.tcl
#
# The ihp-sg13g2 platform gives one OpenRCX rule set (rcx_patterns.rules, a link to IHP_rcx_patterns.rules), with
# one process corner, and it is nominal. Sign-off takes the kit's spread for the RC corners: capacitance times 1.12
# for max RC and 0.88 for min RC, with the resistance nominal. The same factors are applied here, so that these
# SPEF files carry what sign-off timed.

set kit   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set rc    $::env(RSP_RC)
set scale [dict get {max 1.12 min 0.88 nom 1.0} $rc]

read_db $::env(RSP_DB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
adjust_rc -cc_factor $scale -gndc_factor $scale
write_spef $::env(RSP_OUT)
