# ============================================================================
# eco_extract.tcl : Corner SPEF of one routed database
# ============================================================================

# OpenRCX has one set of rules for the kit. Sign-off times slow with max RC and fast
# with min RC, so each corner gets the extraction scaled by its own factor.
read_db $::env(RSP_ECO_DATABASE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

set applied 1.0
foreach corner $::env(CORNERS) {
    set scale  $::env(RSP_ECO_RC_[string toupper $corner])
    set factor [expr {$scale / $applied}]
    adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
    set applied $scale
    write_spef $::env(RSP_ECO_SPEF)_$corner.spef
}
