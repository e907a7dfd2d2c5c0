# Huetel-TCE, the specification's limits for the level tce

kind = "block"
kit = "ihp-sg13g2"

# twice the planned 105,000 placed cells
cells = 210000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# every clock-domain crossing and asynchronous input within one clk_core period
max_delay_ns = 6.25

# clocks, functional mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = ["clk_peak"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

# clocks, scan shift at 25 MHz
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = ["clk_peak"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

# drive and load of every port, clocks included
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 15.0

# peak streams, both directions, against clk_peak
[[timing.port]]
name = ["cam_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# point stream, both directions, against clk_core
[[timing.port]]
name = ["pt_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# tester timing in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# throughput: a row of 64 candidates in 64/LANES core cycles, measured by the workload run
[[goal]]
figure = "row_issue_ratio"
value = "bench_row_cycles * bench_lanes / 64"
max = 1.015

[[goal]]
figure = "bench_profiles_per_s"

# outline: 62% starting utilization of the frozen RTL's cells and macros, 1.6:1, long edge south; the die of releases
# 1.0 to 1.2 (5,556,629 um2) started the same logic at 61.9%, and this band holds the start within 61.4% to 62.5%
[[goal]]
figure = "die_area_um2"
min = 5500000
max = 5600000

[[goal]]
figure = "outline_ratio"
value = "die_width_um / die_height_um"
min = 1.59
max = 1.61

# power at the workload, typical corner: 10% below release 1.0 (149.0 mW)
[[goal]]
figure = "power_mw"
max = 134
