# ----------------------------------------------------------------------
# tdr_lane_ram16.limits.toml
# Lane partition of the ram16 derivative
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 52000

[timing]
max_delay_ns = 0.7    # Gray pointer bits within 700 ps of launch

# ----------------------------------------------------------------------
# Functional mode
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.030]

# rx_clk at +300 ppm
[[timing.clock]]
name           = "rx_clk"
modes          = ["func"]
period_ns      = 0.9997
uncertainty_ns = [0.008, 0.030]

# ----------------------------------------------------------------------
# Scan shift, 100 MHz on every clock pin
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "rx_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ----------------------------------------------------------------------
# Power and layers
# ----------------------------------------------------------------------

[limits]
ir_drop_pct = 0.5     # partition share of the 2% static drop

[power]
# power over the sweep: from the workload run's first counted word to
# the last word of its last window
from_ns = "sweep_start_ns"
to_ns   = "sweep_end_ns"

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# 58% utilization of the frozen design's routed cells and taps
# (4,620 um2) with 2% for closure repair, inside the 0.54 um core margin
[[goal]]
figure = "die_area_um2"
max    = 8350

# ----------------------------------------------------------------------
# Power at TT on the workload
# ----------------------------------------------------------------------

# about 5% below release 1.4 (21.7 mW)
[[goal]]
figure = "power_mw"
max    = 20.5
