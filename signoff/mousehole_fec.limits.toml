kind = "block"
kit = "asap7"

# 48,000 logic cells planned; the ceiling is twice that
cells = 96000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS
# The PLL clocks run in every mode; scan_clk only in the test modes.
[[timing.clock]]
name = ["clk_tx*", "clk_rx*"]
modes = ["func", "shift", "capture"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_cfg*"]
modes = ["func", "shift", "capture"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = ["scan_clk*"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.050]

# PORT BUDGETS
# Delays outside the block, against the mean clock arrival at the port registers.
[[timing.port]]
name = ["phy_tx_*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["phy_rx_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = ["host_tx_*", "host_rx_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]

# MACRO POWER FOR IR DROP
[power.macro_mw]
fakeram_256x128 = 3.0
fakeram_256x64 = 2.0
fakeregfile_128x64 = 1.5

# THROUGHPUT AND LATENCY
# From the FIGURE lines of the bench's sustained workload.
[[goal]]
figure = "bench_tx_flit_interval_cycles"
max = 4.0

[[goal]]
figure = "bench_rx_flit_interval_cycles"
max = 4.0

[[goal]]
figure = "bench_tx_latency_cycles"
max = 9

[[goal]]
figure = "bench_rx_latency_cycles"
max = 10

# Outline at RTL freeze: the frozen netlist's cells and the twelve macros at 47% starting utilization
[[goal]]
figure = "die_area_um2"
max = 55700
