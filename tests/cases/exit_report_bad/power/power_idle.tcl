# ============================================================================
# power_idle.tcl : Power of the idle run, copied from run 05
# ============================================================================

read_liberty /opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty /opt/orfs/flow/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib
read_liberty /opt/orfs/flow/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
read_liberty /opt/orfs/flow/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib
read_verilog build/rsp/results/6_final.v
link_design rsp
set ::env(RSP_MODE) func
set ::clock_tree_built 1
read_sdc ./flow/rsp.sdc
read_spef build/rsp/results/6_final.spef
source build/rsp/checks/power/idle_activity.tcl
puts "ANNOTATION begin"
report_activity_annotation
puts "ANNOTATION end"
report_power -digits 6
