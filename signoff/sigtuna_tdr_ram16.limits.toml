# ----------------------------------------------------------------------
# sigtuna_tdr_ram16.limits.toml
# Top level of the ram16 derivative
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 34000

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
name           = "rx_clk*"
modes          = ["func"]
period_ns      = 0.9997
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name     = "lane*"
modes    = ["func"]
input_ns = [0.040, 0.450]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name      = "seed*"
modes     = ["func"]
input_ns  = [0.0, 0.480]
output_ns = [0.0, 0.480]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name     = "ring_in*"
modes    = ["func"]
input_ns = [0.0, 4.5]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name      = "ring_out*"
modes     = ["func"]
output_ns = [0.0, 4.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# ----------------------------------------------------------------------
# Scan shift, 100 MHz on every clock pin
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "rx_clk*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "ring_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# ----------------------------------------------------------------------
# Power and layers
# ----------------------------------------------------------------------

[limits]
ir_drop_pct = 1.5     # top share of the 2% static drop

[power]
macro_mw.fakeram7_128x64 = 1.5
# power over the sweep: from the workload run's first counted word to
# the last word of its last window
from_ns = "sweep_start_ns"
to_ns   = "sweep_end_ns"

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Four partitions at their own outline goal, the top's cells, taps and
# sixteen 128x64 SRAMs (9,535 um2, with 2% of the cells for closure
# repair) at 52%, and the 2.16 um core margin
[[goal]]
figure = "die_area_um2"
max    = 54500

# A rectangle about five times as wide as tall
[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 4.5
max    = 5.5

# ----------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------

# lane words from the start to the end of one 512-lag sweep
[[goal]]
figure = "bench_sweep_words"
max    = 65536

# ----------------------------------------------------------------------
# Power at TT on the workload
# ----------------------------------------------------------------------

# with its four partitions; about 27% below release 1.4
# (167.4 mW): sixteen memory clocks gated outside their accesses and the
# partitions at their own goal
[[goal]]
figure = "power_mw"
max    = 122.0
