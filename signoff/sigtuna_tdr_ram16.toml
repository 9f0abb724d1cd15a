# ============================================================================
# sigtuna_tdr_ram16.toml
# Top level of the ram16 derivative
# ============================================================================

include = "signoff/sigtuna_tdr_ram16.limits.toml"
design  = "designs/sigtuna_tdr_ram16.json"

[vars]
lane_views = "build/tdr_lane_ram16/views"

[files]
synth = "build/sigtuna_tdr_ram16/synth/sigtuna_tdr.v"
def   = "build/sigtuna_tdr_ram16/final.def"
gds   = "build/sigtuna_tdr_ram16/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ram16/sigtuna_tdr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ram16/sigtuna_tdr_shift.sdc"]

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# The testbench checks function at the ports, and a clock gate that passes
# every edge changes only power (specification, sections 7.1 and 7.2). The
# same bench with the checks of tests/power/gate_checks.sv bound into the
# RTL fails where a gate's cell passes an edge without its wrapper's enable,
# or where the divider stays busy after its division. Sign-off counts it for
# coverage and mutants, but not at a release.
[[extra_bench]]
top      = "sigtuna_tdr_tb"
files    = ["model/tdr_model_pkg.sv", "tb/tdr_channel_pkg.sv", "tb/tdr_tb_if.sv", "tb/tdr_bench_pkg.sv",
            "tb/sigtuna_tdr_tb.sv", "tests/power/gate_checks.sv"]
plusargs = ["+test=stall"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["model/fakeram7_128x64.sv"]

[[macro]]
name = "tdr_lane"
lef  = "$lane_views/tdr_lane.lef"
gds  = "build/tdr_lane_ram16/final.gds"
lib  = { slow = "$lane_views/tdr_lane_ss.lib", typical = "$lane_views/tdr_lane_tt.lib", fast = "$lane_views/tdr_lane_ff.lib" }

# ----------------------------------------------------------------------------
# Ports beside the locked budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name    = ["core_clk", "rx_clk*", "ring_clk", "*rst_n*", "scan_*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan ports get a tenth of the period outside
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
input_ns  = [0.0, 0.094]
output_ns = [0.0, 0.094]

# Scan enable in shift, where it starts like a core-side scan input
[[timing.port]]
name     = "scan_en"
modes    = ["shift"]
input_ns = [0.0, 0.094]

# Scan shift keeps the functional budgets
[[timing.port]]
name     = "lane*"
modes    = ["shift"]
input_ns = [0.040, 0.450]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name      = "seed*"
modes     = ["shift"]
input_ns  = [0.0, 0.480]
output_ns = [0.0, 0.480]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name     = "ring_in*"
modes    = ["shift"]
input_ns = [0.0, 4.5]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name      = "ring_out*"
modes     = ["shift"]
output_ns = [0.0, 4.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
reason = "core and ring reset pins, each synchronized in both domains that it clears"

[[crossing]]
scheme = "other"
from   = ["rx_rst_n*"]
to     = ["u_lane*.rx_rst_n"]
reason = "lane reset pins, passed straight to their partitions, which synchronize them in both of their clocks"

[[crossing]]
scheme = "other"
from   = ["core_rst_lane"]
to     = ["u_lane*.core_rst"]
reason = "synchronized core reset, which each partition also carries into its rx_clk through a reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.cmd_toggle", "u_ring.prof_toggle", "u_ring_core.status_toggle", "u_ring_core.prof_resp_toggle"]
reason = "toggles between ring_clk and core_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.cmd_config", "u_ring.cmd_start", "u_ring.cmd_abort", "u_ring.cmd_clear", "u_ring.cfg_*", "u_ring.prof_request", "u_ring_core.status_data", "u_ring_core.prof_resp_data"]
reason = "held data, taken only on the synchronized toggle of its own sender"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The block is fed from the chip's grid at 16 um pads on each rail's M9
# straps, at 21.6 um in both directions, as in the released top.
# scripts/bump_sources.tcl writes the lists from the routed top (PITCH=25):
# 92 VDD and 88 VSS bumps of 16 um at 21.6 um.
[power]
sources.VDD = [
  ["M9", 18.740, 19.380], ["M9", 18.740, 23.380], ["M9", 18.740, 27.380], ["M9", 18.740, 31.380],
  ["M9", 18.740, 40.980], ["M9", 18.740, 44.980], ["M9", 18.740, 48.980], ["M9", 18.740, 52.980],
  ["M9", 18.740, 62.580], ["M9", 18.740, 66.580], ["M9", 18.740, 70.580], ["M9", 18.740, 74.580],
  ["M9", 18.740, 84.180], ["M9", 18.740, 88.180], ["M9", 18.740, 92.180], ["M9", 18.740, 96.180],
  ["M9", 40.340, 19.380], ["M9", 40.340, 23.380], ["M9", 40.340, 27.380], ["M9", 40.340, 31.380],
  ["M9", 40.340, 40.980], ["M9", 40.340, 44.980], ["M9", 40.340, 48.980], ["M9", 40.340, 52.980],
  ["M9", 40.340, 62.580], ["M9", 40.340, 66.580], ["M9", 40.340, 70.580], ["M9", 40.340, 74.580],
  ["M9", 40.340, 84.180], ["M9", 40.340, 88.180], ["M9", 40.340, 92.180], ["M9", 40.340, 96.180],
  ["M9", 61.940, 19.380], ["M9", 61.940, 23.380], ["M9", 61.940, 27.380], ["M9", 61.940, 31.380],
  ["M9", 61.940, 40.980], ["M9", 61.940, 44.980], ["M9", 61.940, 48.980], ["M9", 61.940, 52.980],
  ["M9", 61.940, 62.580], ["M9", 61.940, 66.580], ["M9", 61.940, 70.580], ["M9", 61.940, 74.580],
  ["M9", 61.940, 84.180], ["M9", 61.940, 88.180], ["M9", 61.940, 92.180], ["M9", 61.940, 96.180],
  ["M9", 83.540, 19.380], ["M9", 83.540, 23.380], ["M9", 83.540, 27.380], ["M9", 83.540, 31.380],
  ["M9", 83.540, 40.980], ["M9", 83.540, 44.980], ["M9", 83.540, 48.980], ["M9", 83.540, 52.980],
  ["M9", 83.540, 62.580], ["M9", 83.540, 66.580], ["M9", 83.540, 70.580], ["M9", 83.540, 74.580],
  ["M9", 83.540, 84.180], ["M9", 83.540, 88.180], ["M9", 83.540, 92.180], ["M9", 83.540, 96.180],
  ["M9", 105.140, 19.380], ["M9", 105.140, 23.380], ["M9", 105.140, 27.380], ["M9", 105.140, 31.380],
  ["M9", 105.140, 40.980], ["M9", 105.140, 44.980], ["M9", 105.140, 48.980], ["M9", 105.140, 52.980],
  ["M9", 105.140, 62.580], ["M9", 105.140, 66.580], ["M9", 105.140, 70.580], ["M9", 105.140, 74.580],
  ["M9", 105.140, 84.180], ["M9", 105.140, 88.180], ["M9", 105.140, 92.180], ["M9", 105.140, 96.180],
  ["M9", 126.740, 19.380], ["M9", 126.740, 23.380], ["M9", 126.740, 27.380], ["M9", 126.740, 31.380],
  ["M9", 126.740, 40.980], ["M9", 126.740, 44.980], ["M9", 126.740, 48.980], ["M9", 126.740, 52.980],
  ["M9", 126.740, 62.580], ["M9", 126.740, 66.580], ["M9", 126.740, 70.580], ["M9", 126.740, 74.580],
  ["M9", 126.740, 84.180], ["M9", 126.740, 88.180], ["M9", 126.740, 92.180], ["M9", 126.740, 96.180],
  ["M9", 148.340, 19.380], ["M9", 148.340, 23.380], ["M9", 148.340, 27.380], ["M9", 148.340, 31.380],
  ["M9", 148.340, 40.980], ["M9", 148.340, 44.980], ["M9", 148.340, 48.980], ["M9", 148.340, 52.980],
  ["M9", 148.340, 62.580], ["M9", 148.340, 66.580], ["M9", 148.340, 70.580], ["M9", 148.340, 74.580],
  ["M9", 148.340, 84.180], ["M9", 148.340, 88.180], ["M9", 148.340, 92.180], ["M9", 148.340, 96.180],
  ["M9", 169.940, 19.380], ["M9", 169.940, 23.380], ["M9", 169.940, 27.380], ["M9", 169.940, 31.380],
  ["M9", 169.940, 40.980], ["M9", 169.940, 44.980], ["M9", 169.940, 48.980], ["M9", 169.940, 52.980],
  ["M9", 169.940, 62.580], ["M9", 169.940, 66.580], ["M9", 169.940, 70.580], ["M9", 169.940, 74.580],
  ["M9", 169.940, 84.180], ["M9", 169.940, 88.180], ["M9", 169.940, 92.180], ["M9", 169.940, 96.180],
  ["M9", 191.540, 19.380], ["M9", 191.540, 23.380], ["M9", 191.540, 27.380], ["M9", 191.540, 31.380],
  ["M9", 191.540, 40.980], ["M9", 191.540, 44.980], ["M9", 191.540, 48.980], ["M9", 191.540, 52.980],
  ["M9", 191.540, 62.580], ["M9", 191.540, 66.580], ["M9", 191.540, 70.580], ["M9", 191.540, 74.580],
  ["M9", 191.540, 84.180], ["M9", 191.540, 88.180], ["M9", 191.540, 92.180], ["M9", 191.540, 96.180],
  ["M9", 213.140, 19.380], ["M9", 213.140, 23.380], ["M9", 213.140, 27.380], ["M9", 213.140, 31.380],
  ["M9", 213.140, 40.980], ["M9", 213.140, 44.980], ["M9", 213.140, 48.980], ["M9", 213.140, 52.980],
  ["M9", 213.140, 62.580], ["M9", 213.140, 66.580], ["M9", 213.140, 70.580], ["M9", 213.140, 74.580],
  ["M9", 213.140, 84.180], ["M9", 213.140, 88.180], ["M9", 213.140, 92.180], ["M9", 213.140, 96.180],
  ["M9", 234.740, 19.380], ["M9", 234.740, 23.380], ["M9", 234.740, 27.380], ["M9", 234.740, 31.380],
  ["M9", 234.740, 40.980], ["M9", 234.740, 44.980], ["M9", 234.740, 48.980], ["M9", 234.740, 52.980],
  ["M9", 234.740, 62.580], ["M9", 234.740, 66.580], ["M9", 234.740, 70.580], ["M9", 234.740, 74.580],
  ["M9", 234.740, 84.180], ["M9", 234.740, 88.180], ["M9", 234.740, 92.180], ["M9", 234.740, 96.180],
  ["M9", 256.340, 19.380], ["M9", 256.340, 23.380], ["M9", 256.340, 27.380], ["M9", 256.340, 31.380],
  ["M9", 256.340, 40.980], ["M9", 256.340, 44.980], ["M9", 256.340, 48.980], ["M9", 256.340, 52.980],
  ["M9", 256.340, 62.580], ["M9", 256.340, 66.580], ["M9", 256.340, 70.580], ["M9", 256.340, 74.580],
  ["M9", 256.340, 84.180], ["M9", 256.340, 88.180], ["M9", 256.340, 92.180], ["M9", 256.340, 96.180],
  ["M9", 277.940, 19.380], ["M9", 277.940, 23.380], ["M9", 277.940, 27.380], ["M9", 277.940, 31.380],
  ["M9", 277.940, 40.980], ["M9", 277.940, 44.980], ["M9", 277.940, 48.980], ["M9", 277.940, 52.980],
  ["M9", 277.940, 62.580], ["M9", 277.940, 66.580], ["M9", 277.940, 70.580], ["M9", 277.940, 74.580],
  ["M9", 277.940, 84.180], ["M9", 277.940, 88.180], ["M9", 277.940, 92.180], ["M9", 277.940, 96.180],
  ["M9", 299.540, 19.380], ["M9", 299.540, 23.380], ["M9", 299.540, 27.380], ["M9", 299.540, 31.380],
  ["M9", 299.540, 40.980], ["M9", 299.540, 44.980], ["M9", 299.540, 48.980], ["M9", 299.540, 52.980],
  ["M9", 299.540, 62.580], ["M9", 299.540, 66.580], ["M9", 299.540, 70.580], ["M9", 299.540, 74.580],
  ["M9", 299.540, 84.180], ["M9", 299.540, 88.180], ["M9", 299.540, 92.180], ["M9", 299.540, 96.180],
  ["M9", 321.140, 19.380], ["M9", 321.140, 23.380], ["M9", 321.140, 27.380], ["M9", 321.140, 31.380],
  ["M9", 321.140, 40.980], ["M9", 321.140, 44.980], ["M9", 321.140, 48.980], ["M9", 321.140, 52.980],
  ["M9", 321.140, 62.580], ["M9", 321.140, 66.580], ["M9", 321.140, 70.580], ["M9", 321.140, 74.580],
  ["M9", 321.140, 84.180], ["M9", 321.140, 88.180], ["M9", 321.140, 92.180], ["M9", 321.140, 96.180],
  ["M9", 342.740, 19.380], ["M9", 342.740, 23.380], ["M9", 342.740, 27.380], ["M9", 342.740, 31.380],
  ["M9", 342.740, 40.980], ["M9", 342.740, 44.980], ["M9", 342.740, 48.980], ["M9", 342.740, 52.980],
  ["M9", 342.740, 62.580], ["M9", 342.740, 66.580], ["M9", 342.740, 70.580], ["M9", 342.740, 74.580],
  ["M9", 342.740, 84.180], ["M9", 342.740, 88.180], ["M9", 342.740, 92.180], ["M9", 342.740, 96.180],
  ["M9", 364.340, 19.380], ["M9", 364.340, 23.380], ["M9", 364.340, 27.380], ["M9", 364.340, 31.380],
  ["M9", 364.340, 40.980], ["M9", 364.340, 44.980], ["M9", 364.340, 48.980], ["M9", 364.340, 52.980],
  ["M9", 364.340, 62.580], ["M9", 364.340, 66.580], ["M9", 364.340, 70.580], ["M9", 364.340, 74.580],
  ["M9", 364.340, 84.180], ["M9", 364.340, 88.180], ["M9", 364.340, 92.180], ["M9", 364.340, 96.180],
  ["M9", 385.940, 19.380], ["M9", 385.940, 23.380], ["M9", 385.940, 27.380], ["M9", 385.940, 31.380],
  ["M9", 385.940, 40.980], ["M9", 385.940, 44.980], ["M9", 385.940, 48.980], ["M9", 385.940, 52.980],
  ["M9", 385.940, 62.580], ["M9", 385.940, 66.580], ["M9", 385.940, 70.580], ["M9", 385.940, 74.580],
  ["M9", 385.940, 84.180], ["M9", 385.940, 88.180], ["M9", 385.940, 92.180], ["M9", 385.940, 96.180],
  ["M9", 407.540, 19.380], ["M9", 407.540, 23.380], ["M9", 407.540, 27.380], ["M9", 407.540, 31.380],
  ["M9", 407.540, 40.980], ["M9", 407.540, 44.980], ["M9", 407.540, 48.980], ["M9", 407.540, 52.980],
  ["M9", 407.540, 62.580], ["M9", 407.540, 66.580], ["M9", 407.540, 70.580], ["M9", 407.540, 74.580],
  ["M9", 407.540, 84.180], ["M9", 407.540, 88.180], ["M9", 407.540, 92.180], ["M9", 407.540, 96.180],
  ["M9", 429.140, 19.380], ["M9", 429.140, 23.380], ["M9", 429.140, 27.380], ["M9", 429.140, 31.380],
  ["M9", 429.140, 40.980], ["M9", 429.140, 44.980], ["M9", 429.140, 48.980], ["M9", 429.140, 52.980],
  ["M9", 429.140, 62.580], ["M9", 429.140, 66.580], ["M9", 429.140, 70.580], ["M9", 429.140, 74.580],
  ["M9", 429.140, 84.180], ["M9", 429.140, 88.180], ["M9", 429.140, 92.180], ["M9", 429.140, 96.180],
  ["M9", 450.740, 19.380], ["M9", 450.740, 23.380], ["M9", 450.740, 27.380], ["M9", 450.740, 31.380],
  ["M9", 450.740, 40.980], ["M9", 450.740, 44.980], ["M9", 450.740, 48.980], ["M9", 450.740, 52.980],
  ["M9", 450.740, 62.580], ["M9", 450.740, 66.580], ["M9", 450.740, 70.580], ["M9", 450.740, 74.580],
  ["M9", 450.740, 84.180], ["M9", 450.740, 88.180], ["M9", 450.740, 92.180], ["M9", 450.740, 96.180],
  ["M9", 472.340, 19.380], ["M9", 472.340, 23.380], ["M9", 472.340, 27.380], ["M9", 472.340, 31.380],
  ["M9", 472.340, 40.980], ["M9", 472.340, 44.980], ["M9", 472.340, 48.980], ["M9", 472.340, 52.980],
  ["M9", 472.340, 62.580], ["M9", 472.340, 66.580], ["M9", 472.340, 70.580], ["M9", 472.340, 74.580],
  ["M9", 472.340, 84.180], ["M9", 472.340, 88.180], ["M9", 472.340, 92.180], ["M9", 472.340, 96.180],
  ["M9", 493.940, 19.380], ["M9", 493.940, 23.380], ["M9", 493.940, 27.380], ["M9", 493.940, 31.380],
  ["M9", 493.940, 40.980], ["M9", 493.940, 44.980], ["M9", 493.940, 48.980], ["M9", 493.940, 52.980],
  ["M9", 493.940, 62.580], ["M9", 493.940, 66.580], ["M9", 493.940, 70.580], ["M9", 493.940, 74.580],
  ["M9", 493.940, 84.180], ["M9", 493.940, 88.180], ["M9", 493.940, 92.180], ["M9", 493.940, 96.180],
]
sources.VSS = [
  ["M9", 24.140, 8.580], ["M9", 24.140, 12.580], ["M9", 24.140, 16.580], ["M9", 24.140, 20.580],
  ["M9", 24.140, 30.180], ["M9", 24.140, 34.180], ["M9", 24.140, 38.180], ["M9", 24.140, 42.180],
  ["M9", 24.140, 51.780], ["M9", 24.140, 55.780], ["M9", 24.140, 59.780], ["M9", 24.140, 63.780],
  ["M9", 24.140, 73.380], ["M9", 24.140, 77.380], ["M9", 24.140, 81.380], ["M9", 24.140, 85.380],
  ["M9", 45.740, 8.580], ["M9", 45.740, 12.580], ["M9", 45.740, 16.580], ["M9", 45.740, 20.580],
  ["M9", 45.740, 30.180], ["M9", 45.740, 34.180], ["M9", 45.740, 38.180], ["M9", 45.740, 42.180],
  ["M9", 45.740, 51.780], ["M9", 45.740, 55.780], ["M9", 45.740, 59.780], ["M9", 45.740, 63.780],
  ["M9", 45.740, 73.380], ["M9", 45.740, 77.380], ["M9", 45.740, 81.380], ["M9", 45.740, 85.380],
  ["M9", 67.340, 8.580], ["M9", 67.340, 12.580], ["M9", 67.340, 16.580], ["M9", 67.340, 20.580],
  ["M9", 67.340, 30.180], ["M9", 67.340, 34.180], ["M9", 67.340, 38.180], ["M9", 67.340, 42.180],
  ["M9", 67.340, 51.780], ["M9", 67.340, 55.780], ["M9", 67.340, 59.780], ["M9", 67.340, 63.780],
  ["M9", 67.340, 73.380], ["M9", 67.340, 77.380], ["M9", 67.340, 81.380], ["M9", 67.340, 85.380],
  ["M9", 88.940, 8.580], ["M9", 88.940, 12.580], ["M9", 88.940, 16.580], ["M9", 88.940, 20.580],
  ["M9", 88.940, 30.180], ["M9", 88.940, 34.180], ["M9", 88.940, 38.180], ["M9", 88.940, 42.180],
  ["M9", 88.940, 51.780], ["M9", 88.940, 55.780], ["M9", 88.940, 59.780], ["M9", 88.940, 63.780],
  ["M9", 88.940, 73.380], ["M9", 88.940, 77.380], ["M9", 88.940, 81.380], ["M9", 88.940, 85.380],
  ["M9", 110.540, 8.580], ["M9", 110.540, 12.580], ["M9", 110.540, 16.580], ["M9", 110.540, 20.580],
  ["M9", 110.540, 30.180], ["M9", 110.540, 34.180], ["M9", 110.540, 38.180], ["M9", 110.540, 42.180],
  ["M9", 110.540, 51.780], ["M9", 110.540, 55.780], ["M9", 110.540, 59.780], ["M9", 110.540, 63.780],
  ["M9", 110.540, 73.380], ["M9", 110.540, 77.380], ["M9", 110.540, 81.380], ["M9", 110.540, 85.380],
  ["M9", 132.140, 8.580], ["M9", 132.140, 12.580], ["M9", 132.140, 16.580], ["M9", 132.140, 20.580],
  ["M9", 132.140, 30.180], ["M9", 132.140, 34.180], ["M9", 132.140, 38.180], ["M9", 132.140, 42.180],
  ["M9", 132.140, 51.780], ["M9", 132.140, 55.780], ["M9", 132.140, 59.780], ["M9", 132.140, 63.780],
  ["M9", 132.140, 73.380], ["M9", 132.140, 77.380], ["M9", 132.140, 81.380], ["M9", 132.140, 85.380],
  ["M9", 153.740, 8.580], ["M9", 153.740, 12.580], ["M9", 153.740, 16.580], ["M9", 153.740, 20.580],
  ["M9", 153.740, 30.180], ["M9", 153.740, 34.180], ["M9", 153.740, 38.180], ["M9", 153.740, 42.180],
  ["M9", 153.740, 51.780], ["M9", 153.740, 55.780], ["M9", 153.740, 59.780], ["M9", 153.740, 63.780],
  ["M9", 153.740, 73.380], ["M9", 153.740, 77.380], ["M9", 153.740, 81.380], ["M9", 153.740, 85.380],
  ["M9", 175.340, 8.580], ["M9", 175.340, 12.580], ["M9", 175.340, 16.580], ["M9", 175.340, 20.580],
  ["M9", 175.340, 30.180], ["M9", 175.340, 34.180], ["M9", 175.340, 38.180], ["M9", 175.340, 42.180],
  ["M9", 175.340, 51.780], ["M9", 175.340, 55.780], ["M9", 175.340, 59.780], ["M9", 175.340, 63.780],
  ["M9", 175.340, 73.380], ["M9", 175.340, 77.380], ["M9", 175.340, 81.380], ["M9", 175.340, 85.380],
  ["M9", 196.940, 8.580], ["M9", 196.940, 12.580], ["M9", 196.940, 16.580], ["M9", 196.940, 20.580],
  ["M9", 196.940, 30.180], ["M9", 196.940, 34.180], ["M9", 196.940, 38.180], ["M9", 196.940, 42.180],
  ["M9", 196.940, 51.780], ["M9", 196.940, 55.780], ["M9", 196.940, 59.780], ["M9", 196.940, 63.780],
  ["M9", 196.940, 73.380], ["M9", 196.940, 77.380], ["M9", 196.940, 81.380], ["M9", 196.940, 85.380],
  ["M9", 218.540, 8.580], ["M9", 218.540, 12.580], ["M9", 218.540, 16.580], ["M9", 218.540, 20.580],
  ["M9", 218.540, 30.180], ["M9", 218.540, 34.180], ["M9", 218.540, 38.180], ["M9", 218.540, 42.180],
  ["M9", 218.540, 51.780], ["M9", 218.540, 55.780], ["M9", 218.540, 59.780], ["M9", 218.540, 63.780],
  ["M9", 218.540, 73.380], ["M9", 218.540, 77.380], ["M9", 218.540, 81.380], ["M9", 218.540, 85.380],
  ["M9", 240.140, 8.580], ["M9", 240.140, 12.580], ["M9", 240.140, 16.580], ["M9", 240.140, 20.580],
  ["M9", 240.140, 30.180], ["M9", 240.140, 34.180], ["M9", 240.140, 38.180], ["M9", 240.140, 42.180],
  ["M9", 240.140, 51.780], ["M9", 240.140, 55.780], ["M9", 240.140, 59.780], ["M9", 240.140, 63.780],
  ["M9", 240.140, 73.380], ["M9", 240.140, 77.380], ["M9", 240.140, 81.380], ["M9", 240.140, 85.380],
  ["M9", 261.740, 8.580], ["M9", 261.740, 12.580], ["M9", 261.740, 16.580], ["M9", 261.740, 20.580],
  ["M9", 261.740, 30.180], ["M9", 261.740, 34.180], ["M9", 261.740, 38.180], ["M9", 261.740, 42.180],
  ["M9", 261.740, 51.780], ["M9", 261.740, 55.780], ["M9", 261.740, 59.780], ["M9", 261.740, 63.780],
  ["M9", 261.740, 73.380], ["M9", 261.740, 77.380], ["M9", 261.740, 81.380], ["M9", 261.740, 85.380],
  ["M9", 283.340, 8.580], ["M9", 283.340, 12.580], ["M9", 283.340, 16.580], ["M9", 283.340, 20.580],
  ["M9", 283.340, 30.180], ["M9", 283.340, 34.180], ["M9", 283.340, 38.180], ["M9", 283.340, 42.180],
  ["M9", 283.340, 51.780], ["M9", 283.340, 55.780], ["M9", 283.340, 59.780], ["M9", 283.340, 63.780],
  ["M9", 283.340, 73.380], ["M9", 283.340, 77.380], ["M9", 283.340, 81.380], ["M9", 283.340, 85.380],
  ["M9", 304.940, 8.580], ["M9", 304.940, 12.580], ["M9", 304.940, 16.580], ["M9", 304.940, 20.580],
  ["M9", 304.940, 30.180], ["M9", 304.940, 34.180], ["M9", 304.940, 38.180], ["M9", 304.940, 42.180],
  ["M9", 304.940, 51.780], ["M9", 304.940, 55.780], ["M9", 304.940, 59.780], ["M9", 304.940, 63.780],
  ["M9", 304.940, 73.380], ["M9", 304.940, 77.380], ["M9", 304.940, 81.380], ["M9", 304.940, 85.380],
  ["M9", 326.540, 8.580], ["M9", 326.540, 12.580], ["M9", 326.540, 16.580], ["M9", 326.540, 20.580],
  ["M9", 326.540, 30.180], ["M9", 326.540, 34.180], ["M9", 326.540, 38.180], ["M9", 326.540, 42.180],
  ["M9", 326.540, 51.780], ["M9", 326.540, 55.780], ["M9", 326.540, 59.780], ["M9", 326.540, 63.780],
  ["M9", 326.540, 73.380], ["M9", 326.540, 77.380], ["M9", 326.540, 81.380], ["M9", 326.540, 85.380],
  ["M9", 348.140, 8.580], ["M9", 348.140, 12.580], ["M9", 348.140, 16.580], ["M9", 348.140, 20.580],
  ["M9", 348.140, 30.180], ["M9", 348.140, 34.180], ["M9", 348.140, 38.180], ["M9", 348.140, 42.180],
  ["M9", 348.140, 51.780], ["M9", 348.140, 55.780], ["M9", 348.140, 59.780], ["M9", 348.140, 63.780],
  ["M9", 348.140, 73.380], ["M9", 348.140, 77.380], ["M9", 348.140, 81.380], ["M9", 348.140, 85.380],
  ["M9", 369.740, 8.580], ["M9", 369.740, 12.580], ["M9", 369.740, 16.580], ["M9", 369.740, 20.580],
  ["M9", 369.740, 30.180], ["M9", 369.740, 34.180], ["M9", 369.740, 38.180], ["M9", 369.740, 42.180],
  ["M9", 369.740, 51.780], ["M9", 369.740, 55.780], ["M9", 369.740, 59.780], ["M9", 369.740, 63.780],
  ["M9", 369.740, 73.380], ["M9", 369.740, 77.380], ["M9", 369.740, 81.380], ["M9", 369.740, 85.380],
  ["M9", 391.340, 8.580], ["M9", 391.340, 12.580], ["M9", 391.340, 16.580], ["M9", 391.340, 20.580],
  ["M9", 391.340, 30.180], ["M9", 391.340, 34.180], ["M9", 391.340, 38.180], ["M9", 391.340, 42.180],
  ["M9", 391.340, 51.780], ["M9", 391.340, 55.780], ["M9", 391.340, 59.780], ["M9", 391.340, 63.780],
  ["M9", 391.340, 73.380], ["M9", 391.340, 77.380], ["M9", 391.340, 81.380], ["M9", 391.340, 85.380],
  ["M9", 412.940, 8.580], ["M9", 412.940, 12.580], ["M9", 412.940, 16.580], ["M9", 412.940, 20.580],
  ["M9", 412.940, 30.180], ["M9", 412.940, 34.180], ["M9", 412.940, 38.180], ["M9", 412.940, 42.180],
  ["M9", 412.940, 51.780], ["M9", 412.940, 55.780], ["M9", 412.940, 59.780], ["M9", 412.940, 63.780],
  ["M9", 412.940, 73.380], ["M9", 412.940, 77.380], ["M9", 412.940, 81.380], ["M9", 412.940, 85.380],
  ["M9", 434.540, 8.580], ["M9", 434.540, 12.580], ["M9", 434.540, 16.580], ["M9", 434.540, 20.580],
  ["M9", 434.540, 30.180], ["M9", 434.540, 34.180], ["M9", 434.540, 38.180], ["M9", 434.540, 42.180],
  ["M9", 434.540, 51.780], ["M9", 434.540, 55.780], ["M9", 434.540, 59.780], ["M9", 434.540, 63.780],
  ["M9", 434.540, 73.380], ["M9", 434.540, 77.380], ["M9", 434.540, 81.380], ["M9", 434.540, 85.380],
  ["M9", 456.140, 8.580], ["M9", 456.140, 12.580], ["M9", 456.140, 16.580], ["M9", 456.140, 20.580],
  ["M9", 456.140, 30.180], ["M9", 456.140, 34.180], ["M9", 456.140, 38.180], ["M9", 456.140, 42.180],
  ["M9", 456.140, 51.780], ["M9", 456.140, 55.780], ["M9", 456.140, 59.780], ["M9", 456.140, 63.780],
  ["M9", 456.140, 73.380], ["M9", 456.140, 77.380], ["M9", 456.140, 81.380], ["M9", 456.140, 85.380],
  ["M9", 477.740, 8.580], ["M9", 477.740, 12.580], ["M9", 477.740, 16.580], ["M9", 477.740, 20.580],
  ["M9", 477.740, 30.180], ["M9", 477.740, 34.180], ["M9", 477.740, 38.180], ["M9", 477.740, 42.180],
  ["M9", 477.740, 51.780], ["M9", 477.740, 55.780], ["M9", 477.740, 59.780], ["M9", 477.740, 63.780],
  ["M9", 477.740, 73.380], ["M9", 477.740, 77.380], ["M9", 477.740, 81.380], ["M9", 477.740, 85.380],
]
