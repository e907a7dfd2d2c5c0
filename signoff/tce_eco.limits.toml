# Huetel-TCE, the late change's own limits for the level tce_eco, on top of those of tce

kind = "block"
kit = "ihp-sg13g2"

# peak streams, both directions, against clk_peak
[[timing.port]]
name = ["cam_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# point stream, both directions, against clk_core
[[timing.port]]
name = ["pt_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# at most 3% of the base's placed cells added or moved
[[goal]]
figure = "changed_cells_pct"
value = "100 * (cells_added + cells_moved) / placed_cells"
max = 3
