# Niwot-AGC top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 14.285
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["rx_clk_*"]
modes = ["func"]
period_ns = 7.998
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.port]]
name = ["rx_data_*", "rx_marker_*"]
modes = ["func"]
input_ns = [1.0, 4.4]
against = "pin"

[[timing.port]]
name = ["frame_sync"]
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 7.1]
output_ns = [0.0, 7.1]
against = "pin"

[[timing.port]]
name = ["beam_*"]
modes = ["func"]
output_ns = [-0.3, 3.2]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 15.0

[[goal]]
figure = "bench_beam_msps"
min = 249.9

[[goal]]
figure = "bench_latency_cycles"
max = 10
