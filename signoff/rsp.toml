# ============================================================================
# rsp.toml : Sign-off configuration of the rsp block
# ============================================================================
include = ["signoff/rsp.limits.toml", "signoff/rsp.sources.toml"]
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

# Shift mode: the scan ports carry the 20 ns budget, functional ports keep their own
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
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

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "a transfer is NONSEQ or SEQ exactly when htrans[1] is set, and both are served alike"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a writable field in bits 31 and 30"

# ============================================================================
# Clock-domain crossings
# ============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["bist_start"]
to     = ["bist_start_sync_stage.stage1"]
reason = "bist_start is an asynchronous pin, taken through rsp_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["bus_bridge.acknowledge_toggle", "bus_bridge.request_toggle", "regs.irq_level"]
reason = "bridge request and acknowledge toggles and the interrupt level, each through rsp_sync in the receiving clock"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["core_reset_sync.stage1", "core_reset_sync.stage2"]
modes  = ["func"]
reason = "the core reset asserts asynchronously and is released through rsp_reset_sync"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["bus_bridge.fabric_ready_reset_stage.stage1", "bus_bridge.fabric_ready_reset_stage.sync_out"]
modes  = ["func"]
reason = "hresetn clears the core-side ready flag of the bridge, whose release is synchronized into clk"

[[crossing]]
scheme = "other"
from   = ["rst_n", "hresetn"]
modes  = ["shift"]
reason = "in the shift mode test_mode bypasses the reset synchronizers, so rst_n and hresetn reach the flops directly, and with scan_en free their capture paths too; a scan test changes the resets only while both clocks are stopped"

[[crossing]]
scheme = "reset"
from   = ["core_reset_sync.stage2"]
modes  = ["func"]
reason = "the synchronized core reset clears the fabric-side ready flag of the bridge, whose release is synchronized into hclk"

[[crossing]]
scheme = "qualified"
from   = ["ahb_slave.bus_addr", "ahb_slave.bus_write", "bus_bridge.reg_wdata"]
reason = "address, direction and write data are held from the request toggle until its acknowledge, and the core takes them only after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["bus_bridge.bus_rdata", "bus_bridge.error_hold"]
reason = "read data and the error flag are held by the core until the fabric has taken the synchronized acknowledge toggle"
