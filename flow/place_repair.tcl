# ============================================================================
# place_repair.tcl : Setup repair at both corners before legalization
# ============================================================================

estimate_parasitics -placement
repair_timing_helper -setup
