# ============================================================================
# rsp.toml : Sign-off configuration of the rsp block
# ============================================================================
include = "signoff/rsp.limits.toml"
design  = "design.json"
patience = 4

# ============================================================================
# Built files
# ============================================================================
[files]
synth = "build/rsp/results/1_2_yosys.v"
odb   = "build/rsp/results/6_final.odb"
gds   = "build/rsp/results/6_final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["flow/rsp.sdc"]
vars = { RSP_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["flow/rsp.sdc"]
vars = { RSP_MODE = "shift" }

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/rsp_tb_pkg.sv", "tb/rsp_tb_macro_monitor.sv", "tb/models/rsp_tb_sram_model.sv", "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/rsp_tb_pkg.sv", "tb/rsp_tb_macro_monitor.sv", "tb/models/rsp_tb_sram_model.sv", "tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/rsp_tb_pkg.sv", "tb/rsp_tb_macro_monitor.sv", "tb/models/rsp_tb_sram_model.sv", "tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

# ============================================================================
# Power
# ============================================================================
[power]
workload = "test=workload"
