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

# ============================================================================
# Port budgets set by the interface specification
# ============================================================================
[[timing.port]]
name      = "cir_ready"
modes     = ["func"]
output_ns = [0.0, 3.4]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name     = "hresetn"
modes    = ["func"]
input_ns = [0.0, 9.4]
driver   = "sg13g2_buf_4"
load_ff  = 20

[[timing.port]]
name      = "bist_*"
modes     = ["func"]
output_ns = [0.0, 4.3]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "sg13g2_buf_4"
load_ff = 20

# Shift mode: the scan ports carry the 10 ns budget, functional ports keep their own
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ============================================================================
# Structure
# ============================================================================
[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hburst", "ahb_hprot", "ahb_hmastlock"]
reason = "only word transfers are served, and burst, protection and lock attributes do not change the response"
