# Niwot-AGC port partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.2]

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

# Outline at 52% starting utilization of the frozen netlist (cells and
# macros over the core), with the core margins
[[goal]]
figure = "die_area_um2"
max = 1170000
