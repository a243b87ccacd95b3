include = "signoff/agc_port.limits.toml"
design = "designs/agc_port.json"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# The partition's own bench drives the restart cases at its ports
[[extra_bench]]
top       = "agc_port_tb"
files     = ["tb/agc_port_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+case=restart"]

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

# The core reset leaves room for the lane reset crossing under its 6.0 ns bound
[[timing.port]]
name     = ["core_rst_n"]
modes    = ["func"]
input_ns = [0.0, 3.1]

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

# Clock-domain crossings (specification, elastic buffer and resets)
[[crossing]]
scheme = "synchroniser"
from   = ["g_lane[*].u_eb.rd_gray", "g_lane[*].u_eb.wr_drop", "g_lane[*].u_eb.wr_gray"]
reason = "Gray pointers and the refused-write toggle cross between rx_clk_N and core_clk through two-stage synchronizers"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n", "rx_rst_n_*"]
to     = ["g_lane[*].u_rx_rst_sync.stage1", "g_lane[*].u_rx_rst_sync.stage2"]
reason = "a lane's write side is reset by its lane reset or the core reset, asserted at once and released through its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["g_lane[*].u_rx_rst_sync.stage2"]
reason = "the read side sees the stretched write-side reset only through the two-stage u_lane_rst_sync in core_clk, which clears the lane synchronously"

[[crossing]]
scheme = "qualified"
from   = ["g_lane[*].u_eb.g_entry[*].entry_word"]
reason = "buffer words are held from their write until the read side sees them through the synchronized write pointer, and only then selected into the core_clk output register"

# Registers clocked apart from their trees for pin timing
[[timing.offset]]
name   = ["g_lane[*].u_lane_capture.word*"]
reason = "lane capture registers are clocked early, below about 1.0 ns of insertion, because lane data may change 1.0 ns after the rx_clk edge at the pin"
