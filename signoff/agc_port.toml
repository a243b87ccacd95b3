include = "signoff/agc_port.limits.toml"
design = "designs/agc_port.json"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[files]
synth = "build/agc_port/synth.v"
odb   = "build/agc_port/final.odb"
gds   = "build/agc_port/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/agc_port.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/agc_port.shift.sdc"]

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain passes from one clock tree to another"

# Port budgets of the partition, split from the top's (specification, budgets)
[[timing.port]]
name     = ["rx_data_*", "rx_marker_*"]
modes    = ["func"]
input_ns = [0.8, 4.6]
against  = "pin"

[[timing.port]]
name     = ["lock_*", "beam_in_*", "mem_req", "mem_we", "mem_acc", "mem_addr", "mem_wmask", "mem_wdata"]
modes    = ["func"]
input_ns = [0.0, 4.9]

[[timing.port]]
name     = ["core_rst_n"]
modes    = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name      = ["eb_*", "smp_*", "mem_rvalid", "mem_rdata"]
modes     = ["func"]
output_ns = [-0.1, 4.9]

[[timing.port]]
name      = ["beam_data", "beam_valid", "beam_frame"]
modes     = ["func"]
output_ns = [-0.3, 3.2]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 15.0

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement; the RTL declares the scan ports and ties scan_out low"
