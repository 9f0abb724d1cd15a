# ============================================================================
# sigtuna_tdr.toml
# Top-level sign-off configuration
# ============================================================================

include = "signoff/sigtuna_tdr.limits.toml"
design  = "design.json"

[vars]
lane_views = "build/tdr_lane/views"
func_sdc   = "constraints/sigtuna_tdr_func.sdc"
shift_sdc  = "constraints/sigtuna_tdr_shift.sdc"

[files]
synth = "build/sigtuna_tdr/synth/sigtuna_tdr.v"
def   = "build/sigtuna_tdr/final.def"
gds   = "build/sigtuna_tdr/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["$func_sdc"]

[[mode]]
name = "shift"
sdc  = ["$shift_sdc"]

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
name  = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

[[macro]]
name = "tdr_lane"
lef  = "$lane_views/tdr_lane.lef"
gds  = "build/tdr_lane/final.gds"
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

# The block is fed from the chip's grid at 16 um pads on each rail's M9 straps,
# at 21.6 um in both directions (two strap pitches). With pads at 43.2 um the
# drop over the partitions was 1.9% on VDD and 2.1% on VSS (run r05). Each pad
# feeds its strap at points one strap width apart.
# scripts/bump_sources.tcl writes the lists from the routed top (PITCH=25):
# 102 VDD and 102 VSS bumps of 16 um at 21.6 um for each rail.
[power]
sources.VDD = [
  ["M9", 18.740, 16.950], ["M9", 18.740, 20.950], ["M9", 18.740, 24.950], ["M9", 18.740, 28.950],
  ["M9", 18.740, 38.550], ["M9", 18.740, 42.550], ["M9", 18.740, 46.550], ["M9", 18.740, 50.550],
  ["M9", 18.740, 60.150], ["M9", 18.740, 64.150], ["M9", 18.740, 68.150], ["M9", 18.740, 72.150],
  ["M9", 18.740, 81.750], ["M9", 18.740, 85.750], ["M9", 18.740, 89.750], ["M9", 18.740, 93.750],
  ["M9", 18.740, 103.350], ["M9", 18.740, 107.350], ["M9", 18.740, 111.350], ["M9", 18.740, 115.350],
  ["M9", 18.740, 124.950], ["M9", 18.740, 128.950], ["M9", 18.740, 132.950], ["M9", 18.740, 136.950],
  ["M9", 40.340, 16.950], ["M9", 40.340, 20.950], ["M9", 40.340, 24.950], ["M9", 40.340, 28.950],
  ["M9", 40.340, 38.550], ["M9", 40.340, 42.550], ["M9", 40.340, 46.550], ["M9", 40.340, 50.550],
  ["M9", 40.340, 60.150], ["M9", 40.340, 64.150], ["M9", 40.340, 68.150], ["M9", 40.340, 72.150],
  ["M9", 40.340, 81.750], ["M9", 40.340, 85.750], ["M9", 40.340, 89.750], ["M9", 40.340, 93.750],
  ["M9", 40.340, 103.350], ["M9", 40.340, 107.350], ["M9", 40.340, 111.350], ["M9", 40.340, 115.350],
  ["M9", 40.340, 124.950], ["M9", 40.340, 128.950], ["M9", 40.340, 132.950], ["M9", 40.340, 136.950],
  ["M9", 61.940, 16.950], ["M9", 61.940, 20.950], ["M9", 61.940, 24.950], ["M9", 61.940, 28.950],
  ["M9", 61.940, 38.550], ["M9", 61.940, 42.550], ["M9", 61.940, 46.550], ["M9", 61.940, 50.550],
  ["M9", 61.940, 60.150], ["M9", 61.940, 64.150], ["M9", 61.940, 68.150], ["M9", 61.940, 72.150],
  ["M9", 61.940, 81.750], ["M9", 61.940, 85.750], ["M9", 61.940, 89.750], ["M9", 61.940, 93.750],
  ["M9", 61.940, 103.350], ["M9", 61.940, 107.350], ["M9", 61.940, 111.350], ["M9", 61.940, 115.350],
  ["M9", 61.940, 124.950], ["M9", 61.940, 128.950], ["M9", 61.940, 132.950], ["M9", 61.940, 136.950],
  ["M9", 83.540, 16.950], ["M9", 83.540, 20.950], ["M9", 83.540, 24.950], ["M9", 83.540, 28.950],
  ["M9", 83.540, 38.550], ["M9", 83.540, 42.550], ["M9", 83.540, 46.550], ["M9", 83.540, 50.550],
  ["M9", 83.540, 60.150], ["M9", 83.540, 64.150], ["M9", 83.540, 68.150], ["M9", 83.540, 72.150],
  ["M9", 83.540, 81.750], ["M9", 83.540, 85.750], ["M9", 83.540, 89.750], ["M9", 83.540, 93.750],
  ["M9", 83.540, 103.350], ["M9", 83.540, 107.350], ["M9", 83.540, 111.350], ["M9", 83.540, 115.350],
  ["M9", 83.540, 124.950], ["M9", 83.540, 128.950], ["M9", 83.540, 132.950], ["M9", 83.540, 136.950],
  ["M9", 105.140, 16.950], ["M9", 105.140, 20.950], ["M9", 105.140, 24.950], ["M9", 105.140, 28.950],
  ["M9", 105.140, 38.550], ["M9", 105.140, 42.550], ["M9", 105.140, 46.550], ["M9", 105.140, 50.550],
  ["M9", 105.140, 60.150], ["M9", 105.140, 64.150], ["M9", 105.140, 68.150], ["M9", 105.140, 72.150],
  ["M9", 105.140, 81.750], ["M9", 105.140, 85.750], ["M9", 105.140, 89.750], ["M9", 105.140, 93.750],
  ["M9", 105.140, 103.350], ["M9", 105.140, 107.350], ["M9", 105.140, 111.350], ["M9", 105.140, 115.350],
  ["M9", 105.140, 124.950], ["M9", 105.140, 128.950], ["M9", 105.140, 132.950], ["M9", 105.140, 136.950],
  ["M9", 126.740, 16.950], ["M9", 126.740, 20.950], ["M9", 126.740, 24.950], ["M9", 126.740, 28.950],
  ["M9", 126.740, 38.550], ["M9", 126.740, 42.550], ["M9", 126.740, 46.550], ["M9", 126.740, 50.550],
  ["M9", 126.740, 60.150], ["M9", 126.740, 64.150], ["M9", 126.740, 68.150], ["M9", 126.740, 72.150],
  ["M9", 126.740, 81.750], ["M9", 126.740, 85.750], ["M9", 126.740, 89.750], ["M9", 126.740, 93.750],
  ["M9", 126.740, 103.350], ["M9", 126.740, 107.350], ["M9", 126.740, 111.350], ["M9", 126.740, 115.350],
  ["M9", 126.740, 124.950], ["M9", 126.740, 128.950], ["M9", 126.740, 132.950], ["M9", 126.740, 136.950],
  ["M9", 148.340, 16.950], ["M9", 148.340, 20.950], ["M9", 148.340, 24.950], ["M9", 148.340, 28.950],
  ["M9", 148.340, 38.550], ["M9", 148.340, 42.550], ["M9", 148.340, 46.550], ["M9", 148.340, 50.550],
  ["M9", 148.340, 60.150], ["M9", 148.340, 64.150], ["M9", 148.340, 68.150], ["M9", 148.340, 72.150],
  ["M9", 148.340, 81.750], ["M9", 148.340, 85.750], ["M9", 148.340, 89.750], ["M9", 148.340, 93.750],
  ["M9", 148.340, 103.350], ["M9", 148.340, 107.350], ["M9", 148.340, 111.350], ["M9", 148.340, 115.350],
  ["M9", 148.340, 124.950], ["M9", 148.340, 128.950], ["M9", 148.340, 132.950], ["M9", 148.340, 136.950],
  ["M9", 169.940, 16.950], ["M9", 169.940, 20.950], ["M9", 169.940, 24.950], ["M9", 169.940, 28.950],
  ["M9", 169.940, 38.550], ["M9", 169.940, 42.550], ["M9", 169.940, 46.550], ["M9", 169.940, 50.550],
  ["M9", 169.940, 60.150], ["M9", 169.940, 64.150], ["M9", 169.940, 68.150], ["M9", 169.940, 72.150],
  ["M9", 169.940, 81.750], ["M9", 169.940, 85.750], ["M9", 169.940, 89.750], ["M9", 169.940, 93.750],
  ["M9", 169.940, 103.350], ["M9", 169.940, 107.350], ["M9", 169.940, 111.350], ["M9", 169.940, 115.350],
  ["M9", 169.940, 124.950], ["M9", 169.940, 128.950], ["M9", 169.940, 132.950], ["M9", 169.940, 136.950],
  ["M9", 191.540, 16.950], ["M9", 191.540, 20.950], ["M9", 191.540, 24.950], ["M9", 191.540, 28.950],
  ["M9", 191.540, 38.550], ["M9", 191.540, 42.550], ["M9", 191.540, 46.550], ["M9", 191.540, 50.550],
  ["M9", 191.540, 60.150], ["M9", 191.540, 64.150], ["M9", 191.540, 68.150], ["M9", 191.540, 72.150],
  ["M9", 191.540, 81.750], ["M9", 191.540, 85.750], ["M9", 191.540, 89.750], ["M9", 191.540, 93.750],
  ["M9", 191.540, 103.350], ["M9", 191.540, 107.350], ["M9", 191.540, 111.350], ["M9", 191.540, 115.350],
  ["M9", 191.540, 124.950], ["M9", 191.540, 128.950], ["M9", 191.540, 132.950], ["M9", 191.540, 136.950],
  ["M9", 213.140, 16.950], ["M9", 213.140, 20.950], ["M9", 213.140, 24.950], ["M9", 213.140, 28.950],
  ["M9", 213.140, 38.550], ["M9", 213.140, 42.550], ["M9", 213.140, 46.550], ["M9", 213.140, 50.550],
  ["M9", 213.140, 60.150], ["M9", 213.140, 64.150], ["M9", 213.140, 68.150], ["M9", 213.140, 72.150],
  ["M9", 213.140, 81.750], ["M9", 213.140, 85.750], ["M9", 213.140, 89.750], ["M9", 213.140, 93.750],
  ["M9", 213.140, 103.350], ["M9", 213.140, 107.350], ["M9", 213.140, 111.350], ["M9", 213.140, 115.350],
  ["M9", 213.140, 124.950], ["M9", 213.140, 128.950], ["M9", 213.140, 132.950], ["M9", 213.140, 136.950],
  ["M9", 234.740, 16.950], ["M9", 234.740, 20.950], ["M9", 234.740, 24.950], ["M9", 234.740, 28.950],
  ["M9", 234.740, 38.550], ["M9", 234.740, 42.550], ["M9", 234.740, 46.550], ["M9", 234.740, 50.550],
  ["M9", 234.740, 60.150], ["M9", 234.740, 64.150], ["M9", 234.740, 68.150], ["M9", 234.740, 72.150],
  ["M9", 234.740, 81.750], ["M9", 234.740, 85.750], ["M9", 234.740, 89.750], ["M9", 234.740, 93.750],
  ["M9", 234.740, 103.350], ["M9", 234.740, 107.350], ["M9", 234.740, 111.350], ["M9", 234.740, 115.350],
  ["M9", 234.740, 124.950], ["M9", 234.740, 128.950], ["M9", 234.740, 132.950], ["M9", 234.740, 136.950],
  ["M9", 256.340, 16.950], ["M9", 256.340, 20.950], ["M9", 256.340, 24.950], ["M9", 256.340, 28.950],
  ["M9", 256.340, 38.550], ["M9", 256.340, 42.550], ["M9", 256.340, 46.550], ["M9", 256.340, 50.550],
  ["M9", 256.340, 60.150], ["M9", 256.340, 64.150], ["M9", 256.340, 68.150], ["M9", 256.340, 72.150],
  ["M9", 256.340, 81.750], ["M9", 256.340, 85.750], ["M9", 256.340, 89.750], ["M9", 256.340, 93.750],
  ["M9", 256.340, 103.350], ["M9", 256.340, 107.350], ["M9", 256.340, 111.350], ["M9", 256.340, 115.350],
  ["M9", 256.340, 124.950], ["M9", 256.340, 128.950], ["M9", 256.340, 132.950], ["M9", 256.340, 136.950],
  ["M9", 277.940, 16.950], ["M9", 277.940, 20.950], ["M9", 277.940, 24.950], ["M9", 277.940, 28.950],
  ["M9", 277.940, 38.550], ["M9", 277.940, 42.550], ["M9", 277.940, 46.550], ["M9", 277.940, 50.550],
  ["M9", 277.940, 60.150], ["M9", 277.940, 64.150], ["M9", 277.940, 68.150], ["M9", 277.940, 72.150],
  ["M9", 277.940, 81.750], ["M9", 277.940, 85.750], ["M9", 277.940, 89.750], ["M9", 277.940, 93.750],
  ["M9", 277.940, 103.350], ["M9", 277.940, 107.350], ["M9", 277.940, 111.350], ["M9", 277.940, 115.350],
  ["M9", 277.940, 124.950], ["M9", 277.940, 128.950], ["M9", 277.940, 132.950], ["M9", 277.940, 136.950],
  ["M9", 299.540, 16.950], ["M9", 299.540, 20.950], ["M9", 299.540, 24.950], ["M9", 299.540, 28.950],
  ["M9", 299.540, 38.550], ["M9", 299.540, 42.550], ["M9", 299.540, 46.550], ["M9", 299.540, 50.550],
  ["M9", 299.540, 60.150], ["M9", 299.540, 64.150], ["M9", 299.540, 68.150], ["M9", 299.540, 72.150],
  ["M9", 299.540, 81.750], ["M9", 299.540, 85.750], ["M9", 299.540, 89.750], ["M9", 299.540, 93.750],
  ["M9", 299.540, 103.350], ["M9", 299.540, 107.350], ["M9", 299.540, 111.350], ["M9", 299.540, 115.350],
  ["M9", 299.540, 124.950], ["M9", 299.540, 128.950], ["M9", 299.540, 132.950], ["M9", 299.540, 136.950],
  ["M9", 321.140, 16.950], ["M9", 321.140, 20.950], ["M9", 321.140, 24.950], ["M9", 321.140, 28.950],
  ["M9", 321.140, 38.550], ["M9", 321.140, 42.550], ["M9", 321.140, 46.550], ["M9", 321.140, 50.550],
  ["M9", 321.140, 60.150], ["M9", 321.140, 64.150], ["M9", 321.140, 68.150], ["M9", 321.140, 72.150],
  ["M9", 321.140, 81.750], ["M9", 321.140, 85.750], ["M9", 321.140, 89.750], ["M9", 321.140, 93.750],
  ["M9", 321.140, 103.350], ["M9", 321.140, 107.350], ["M9", 321.140, 111.350], ["M9", 321.140, 115.350],
  ["M9", 321.140, 124.950], ["M9", 321.140, 128.950], ["M9", 321.140, 132.950], ["M9", 321.140, 136.950],
  ["M9", 342.740, 16.950], ["M9", 342.740, 20.950], ["M9", 342.740, 24.950], ["M9", 342.740, 28.950],
  ["M9", 342.740, 38.550], ["M9", 342.740, 42.550], ["M9", 342.740, 46.550], ["M9", 342.740, 50.550],
  ["M9", 342.740, 60.150], ["M9", 342.740, 64.150], ["M9", 342.740, 68.150], ["M9", 342.740, 72.150],
  ["M9", 342.740, 81.750], ["M9", 342.740, 85.750], ["M9", 342.740, 89.750], ["M9", 342.740, 93.750],
  ["M9", 342.740, 103.350], ["M9", 342.740, 107.350], ["M9", 342.740, 111.350], ["M9", 342.740, 115.350],
  ["M9", 342.740, 124.950], ["M9", 342.740, 128.950], ["M9", 342.740, 132.950], ["M9", 342.740, 136.950],
  ["M9", 364.340, 16.950], ["M9", 364.340, 20.950], ["M9", 364.340, 24.950], ["M9", 364.340, 28.950],
  ["M9", 364.340, 38.550], ["M9", 364.340, 42.550], ["M9", 364.340, 46.550], ["M9", 364.340, 50.550],
  ["M9", 364.340, 60.150], ["M9", 364.340, 64.150], ["M9", 364.340, 68.150], ["M9", 364.340, 72.150],
  ["M9", 364.340, 81.750], ["M9", 364.340, 85.750], ["M9", 364.340, 89.750], ["M9", 364.340, 93.750],
  ["M9", 364.340, 103.350], ["M9", 364.340, 107.350], ["M9", 364.340, 111.350], ["M9", 364.340, 115.350],
  ["M9", 364.340, 124.950], ["M9", 364.340, 128.950], ["M9", 364.340, 132.950], ["M9", 364.340, 136.950],
]
sources.VSS = [
  ["M9", 24.140, 6.150], ["M9", 24.140, 10.150], ["M9", 24.140, 14.150], ["M9", 24.140, 18.150],
  ["M9", 24.140, 27.750], ["M9", 24.140, 31.750], ["M9", 24.140, 35.750], ["M9", 24.140, 39.750],
  ["M9", 24.140, 49.350], ["M9", 24.140, 53.350], ["M9", 24.140, 57.350], ["M9", 24.140, 61.350],
  ["M9", 24.140, 70.950], ["M9", 24.140, 74.950], ["M9", 24.140, 78.950], ["M9", 24.140, 82.950],
  ["M9", 24.140, 92.550], ["M9", 24.140, 96.550], ["M9", 24.140, 100.550], ["M9", 24.140, 104.550],
  ["M9", 24.140, 114.150], ["M9", 24.140, 118.150], ["M9", 24.140, 122.150], ["M9", 24.140, 126.150],
  ["M9", 45.740, 6.150], ["M9", 45.740, 10.150], ["M9", 45.740, 14.150], ["M9", 45.740, 18.150],
  ["M9", 45.740, 27.750], ["M9", 45.740, 31.750], ["M9", 45.740, 35.750], ["M9", 45.740, 39.750],
  ["M9", 45.740, 49.350], ["M9", 45.740, 53.350], ["M9", 45.740, 57.350], ["M9", 45.740, 61.350],
  ["M9", 45.740, 70.950], ["M9", 45.740, 74.950], ["M9", 45.740, 78.950], ["M9", 45.740, 82.950],
  ["M9", 45.740, 92.550], ["M9", 45.740, 96.550], ["M9", 45.740, 100.550], ["M9", 45.740, 104.550],
  ["M9", 45.740, 114.150], ["M9", 45.740, 118.150], ["M9", 45.740, 122.150], ["M9", 45.740, 126.150],
  ["M9", 67.340, 6.150], ["M9", 67.340, 10.150], ["M9", 67.340, 14.150], ["M9", 67.340, 18.150],
  ["M9", 67.340, 27.750], ["M9", 67.340, 31.750], ["M9", 67.340, 35.750], ["M9", 67.340, 39.750],
  ["M9", 67.340, 49.350], ["M9", 67.340, 53.350], ["M9", 67.340, 57.350], ["M9", 67.340, 61.350],
  ["M9", 67.340, 70.950], ["M9", 67.340, 74.950], ["M9", 67.340, 78.950], ["M9", 67.340, 82.950],
  ["M9", 67.340, 92.550], ["M9", 67.340, 96.550], ["M9", 67.340, 100.550], ["M9", 67.340, 104.550],
  ["M9", 67.340, 114.150], ["M9", 67.340, 118.150], ["M9", 67.340, 122.150], ["M9", 67.340, 126.150],
  ["M9", 88.940, 6.150], ["M9", 88.940, 10.150], ["M9", 88.940, 14.150], ["M9", 88.940, 18.150],
  ["M9", 88.940, 27.750], ["M9", 88.940, 31.750], ["M9", 88.940, 35.750], ["M9", 88.940, 39.750],
  ["M9", 88.940, 49.350], ["M9", 88.940, 53.350], ["M9", 88.940, 57.350], ["M9", 88.940, 61.350],
  ["M9", 88.940, 70.950], ["M9", 88.940, 74.950], ["M9", 88.940, 78.950], ["M9", 88.940, 82.950],
  ["M9", 88.940, 92.550], ["M9", 88.940, 96.550], ["M9", 88.940, 100.550], ["M9", 88.940, 104.550],
  ["M9", 88.940, 114.150], ["M9", 88.940, 118.150], ["M9", 88.940, 122.150], ["M9", 88.940, 126.150],
  ["M9", 110.540, 6.150], ["M9", 110.540, 10.150], ["M9", 110.540, 14.150], ["M9", 110.540, 18.150],
  ["M9", 110.540, 27.750], ["M9", 110.540, 31.750], ["M9", 110.540, 35.750], ["M9", 110.540, 39.750],
  ["M9", 110.540, 49.350], ["M9", 110.540, 53.350], ["M9", 110.540, 57.350], ["M9", 110.540, 61.350],
  ["M9", 110.540, 70.950], ["M9", 110.540, 74.950], ["M9", 110.540, 78.950], ["M9", 110.540, 82.950],
  ["M9", 110.540, 92.550], ["M9", 110.540, 96.550], ["M9", 110.540, 100.550], ["M9", 110.540, 104.550],
  ["M9", 110.540, 114.150], ["M9", 110.540, 118.150], ["M9", 110.540, 122.150], ["M9", 110.540, 126.150],
  ["M9", 132.140, 6.150], ["M9", 132.140, 10.150], ["M9", 132.140, 14.150], ["M9", 132.140, 18.150],
  ["M9", 132.140, 27.750], ["M9", 132.140, 31.750], ["M9", 132.140, 35.750], ["M9", 132.140, 39.750],
  ["M9", 132.140, 49.350], ["M9", 132.140, 53.350], ["M9", 132.140, 57.350], ["M9", 132.140, 61.350],
  ["M9", 132.140, 70.950], ["M9", 132.140, 74.950], ["M9", 132.140, 78.950], ["M9", 132.140, 82.950],
  ["M9", 132.140, 92.550], ["M9", 132.140, 96.550], ["M9", 132.140, 100.550], ["M9", 132.140, 104.550],
  ["M9", 132.140, 114.150], ["M9", 132.140, 118.150], ["M9", 132.140, 122.150], ["M9", 132.140, 126.150],
  ["M9", 153.740, 6.150], ["M9", 153.740, 10.150], ["M9", 153.740, 14.150], ["M9", 153.740, 18.150],
  ["M9", 153.740, 27.750], ["M9", 153.740, 31.750], ["M9", 153.740, 35.750], ["M9", 153.740, 39.750],
  ["M9", 153.740, 49.350], ["M9", 153.740, 53.350], ["M9", 153.740, 57.350], ["M9", 153.740, 61.350],
  ["M9", 153.740, 70.950], ["M9", 153.740, 74.950], ["M9", 153.740, 78.950], ["M9", 153.740, 82.950],
  ["M9", 153.740, 92.550], ["M9", 153.740, 96.550], ["M9", 153.740, 100.550], ["M9", 153.740, 104.550],
  ["M9", 153.740, 114.150], ["M9", 153.740, 118.150], ["M9", 153.740, 122.150], ["M9", 153.740, 126.150],
  ["M9", 175.340, 6.150], ["M9", 175.340, 10.150], ["M9", 175.340, 14.150], ["M9", 175.340, 18.150],
  ["M9", 175.340, 27.750], ["M9", 175.340, 31.750], ["M9", 175.340, 35.750], ["M9", 175.340, 39.750],
  ["M9", 175.340, 49.350], ["M9", 175.340, 53.350], ["M9", 175.340, 57.350], ["M9", 175.340, 61.350],
  ["M9", 175.340, 70.950], ["M9", 175.340, 74.950], ["M9", 175.340, 78.950], ["M9", 175.340, 82.950],
  ["M9", 175.340, 92.550], ["M9", 175.340, 96.550], ["M9", 175.340, 100.550], ["M9", 175.340, 104.550],
  ["M9", 175.340, 114.150], ["M9", 175.340, 118.150], ["M9", 175.340, 122.150], ["M9", 175.340, 126.150],
  ["M9", 196.940, 6.150], ["M9", 196.940, 10.150], ["M9", 196.940, 14.150], ["M9", 196.940, 18.150],
  ["M9", 196.940, 27.750], ["M9", 196.940, 31.750], ["M9", 196.940, 35.750], ["M9", 196.940, 39.750],
  ["M9", 196.940, 49.350], ["M9", 196.940, 53.350], ["M9", 196.940, 57.350], ["M9", 196.940, 61.350],
  ["M9", 196.940, 70.950], ["M9", 196.940, 74.950], ["M9", 196.940, 78.950], ["M9", 196.940, 82.950],
  ["M9", 196.940, 92.550], ["M9", 196.940, 96.550], ["M9", 196.940, 100.550], ["M9", 196.940, 104.550],
  ["M9", 196.940, 114.150], ["M9", 196.940, 118.150], ["M9", 196.940, 122.150], ["M9", 196.940, 126.150],
  ["M9", 218.540, 6.150], ["M9", 218.540, 10.150], ["M9", 218.540, 14.150], ["M9", 218.540, 18.150],
  ["M9", 218.540, 27.750], ["M9", 218.540, 31.750], ["M9", 218.540, 35.750], ["M9", 218.540, 39.750],
  ["M9", 218.540, 49.350], ["M9", 218.540, 53.350], ["M9", 218.540, 57.350], ["M9", 218.540, 61.350],
  ["M9", 218.540, 70.950], ["M9", 218.540, 74.950], ["M9", 218.540, 78.950], ["M9", 218.540, 82.950],
  ["M9", 218.540, 92.550], ["M9", 218.540, 96.550], ["M9", 218.540, 100.550], ["M9", 218.540, 104.550],
  ["M9", 218.540, 114.150], ["M9", 218.540, 118.150], ["M9", 218.540, 122.150], ["M9", 218.540, 126.150],
  ["M9", 240.140, 6.150], ["M9", 240.140, 10.150], ["M9", 240.140, 14.150], ["M9", 240.140, 18.150],
  ["M9", 240.140, 27.750], ["M9", 240.140, 31.750], ["M9", 240.140, 35.750], ["M9", 240.140, 39.750],
  ["M9", 240.140, 49.350], ["M9", 240.140, 53.350], ["M9", 240.140, 57.350], ["M9", 240.140, 61.350],
  ["M9", 240.140, 70.950], ["M9", 240.140, 74.950], ["M9", 240.140, 78.950], ["M9", 240.140, 82.950],
  ["M9", 240.140, 92.550], ["M9", 240.140, 96.550], ["M9", 240.140, 100.550], ["M9", 240.140, 104.550],
  ["M9", 240.140, 114.150], ["M9", 240.140, 118.150], ["M9", 240.140, 122.150], ["M9", 240.140, 126.150],
  ["M9", 261.740, 6.150], ["M9", 261.740, 10.150], ["M9", 261.740, 14.150], ["M9", 261.740, 18.150],
  ["M9", 261.740, 27.750], ["M9", 261.740, 31.750], ["M9", 261.740, 35.750], ["M9", 261.740, 39.750],
  ["M9", 261.740, 49.350], ["M9", 261.740, 53.350], ["M9", 261.740, 57.350], ["M9", 261.740, 61.350],
  ["M9", 261.740, 70.950], ["M9", 261.740, 74.950], ["M9", 261.740, 78.950], ["M9", 261.740, 82.950],
  ["M9", 261.740, 92.550], ["M9", 261.740, 96.550], ["M9", 261.740, 100.550], ["M9", 261.740, 104.550],
  ["M9", 261.740, 114.150], ["M9", 261.740, 118.150], ["M9", 261.740, 122.150], ["M9", 261.740, 126.150],
  ["M9", 283.340, 6.150], ["M9", 283.340, 10.150], ["M9", 283.340, 14.150], ["M9", 283.340, 18.150],
  ["M9", 283.340, 27.750], ["M9", 283.340, 31.750], ["M9", 283.340, 35.750], ["M9", 283.340, 39.750],
  ["M9", 283.340, 49.350], ["M9", 283.340, 53.350], ["M9", 283.340, 57.350], ["M9", 283.340, 61.350],
  ["M9", 283.340, 70.950], ["M9", 283.340, 74.950], ["M9", 283.340, 78.950], ["M9", 283.340, 82.950],
  ["M9", 283.340, 92.550], ["M9", 283.340, 96.550], ["M9", 283.340, 100.550], ["M9", 283.340, 104.550],
  ["M9", 283.340, 114.150], ["M9", 283.340, 118.150], ["M9", 283.340, 122.150], ["M9", 283.340, 126.150],
  ["M9", 304.940, 6.150], ["M9", 304.940, 10.150], ["M9", 304.940, 14.150], ["M9", 304.940, 18.150],
  ["M9", 304.940, 27.750], ["M9", 304.940, 31.750], ["M9", 304.940, 35.750], ["M9", 304.940, 39.750],
  ["M9", 304.940, 49.350], ["M9", 304.940, 53.350], ["M9", 304.940, 57.350], ["M9", 304.940, 61.350],
  ["M9", 304.940, 70.950], ["M9", 304.940, 74.950], ["M9", 304.940, 78.950], ["M9", 304.940, 82.950],
  ["M9", 304.940, 92.550], ["M9", 304.940, 96.550], ["M9", 304.940, 100.550], ["M9", 304.940, 104.550],
  ["M9", 304.940, 114.150], ["M9", 304.940, 118.150], ["M9", 304.940, 122.150], ["M9", 304.940, 126.150],
  ["M9", 326.540, 6.150], ["M9", 326.540, 10.150], ["M9", 326.540, 14.150], ["M9", 326.540, 18.150],
  ["M9", 326.540, 27.750], ["M9", 326.540, 31.750], ["M9", 326.540, 35.750], ["M9", 326.540, 39.750],
  ["M9", 326.540, 49.350], ["M9", 326.540, 53.350], ["M9", 326.540, 57.350], ["M9", 326.540, 61.350],
  ["M9", 326.540, 70.950], ["M9", 326.540, 74.950], ["M9", 326.540, 78.950], ["M9", 326.540, 82.950],
  ["M9", 326.540, 92.550], ["M9", 326.540, 96.550], ["M9", 326.540, 100.550], ["M9", 326.540, 104.550],
  ["M9", 326.540, 114.150], ["M9", 326.540, 118.150], ["M9", 326.540, 122.150], ["M9", 326.540, 126.150],
  ["M9", 348.140, 6.150], ["M9", 348.140, 10.150], ["M9", 348.140, 14.150], ["M9", 348.140, 18.150],
  ["M9", 348.140, 27.750], ["M9", 348.140, 31.750], ["M9", 348.140, 35.750], ["M9", 348.140, 39.750],
  ["M9", 348.140, 49.350], ["M9", 348.140, 53.350], ["M9", 348.140, 57.350], ["M9", 348.140, 61.350],
  ["M9", 348.140, 70.950], ["M9", 348.140, 74.950], ["M9", 348.140, 78.950], ["M9", 348.140, 82.950],
  ["M9", 348.140, 92.550], ["M9", 348.140, 96.550], ["M9", 348.140, 100.550], ["M9", 348.140, 104.550],
  ["M9", 348.140, 114.150], ["M9", 348.140, 118.150], ["M9", 348.140, 122.150], ["M9", 348.140, 126.150],
  ["M9", 369.740, 6.150], ["M9", 369.740, 10.150], ["M9", 369.740, 14.150], ["M9", 369.740, 18.150],
  ["M9", 369.740, 27.750], ["M9", 369.740, 31.750], ["M9", 369.740, 35.750], ["M9", 369.740, 39.750],
  ["M9", 369.740, 49.350], ["M9", 369.740, 53.350], ["M9", 369.740, 57.350], ["M9", 369.740, 61.350],
  ["M9", 369.740, 70.950], ["M9", 369.740, 74.950], ["M9", 369.740, 78.950], ["M9", 369.740, 82.950],
  ["M9", 369.740, 92.550], ["M9", 369.740, 96.550], ["M9", 369.740, 100.550], ["M9", 369.740, 104.550],
  ["M9", 369.740, 114.150], ["M9", 369.740, 118.150], ["M9", 369.740, 122.150], ["M9", 369.740, 126.150],
]
