# ============================================================================
# sigtuna_tdr.toml
# Top-level sign-off configuration
# ============================================================================

include = "signoff/sigtuna_tdr.limits.toml"
design  = "design.json"

[vars]
lane_views = "build/tdr_lane/views"

[files]
synth = "build/sigtuna_tdr/synth/sigtuna_tdr.v"
def   = "build/sigtuna_tdr/final.def"
gds   = "build/sigtuna_tdr/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sigtuna_tdr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sigtuna_tdr_shift.sdc"]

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
from   = ["u_ring.cmd_config", "u_ring.cmd_start", "u_ring.cmd_clear", "u_ring.cfg_*", "u_ring.prof_request", "u_ring_core.status_data", "u_ring_core.prof_resp_data"]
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
  ["M9", 18.740, 14.520], ["M9", 18.740, 18.520], ["M9", 18.740, 22.520], ["M9", 18.740, 26.520],
  ["M9", 18.740, 36.120], ["M9", 18.740, 40.120], ["M9", 18.740, 44.120], ["M9", 18.740, 48.120],
  ["M9", 18.740, 57.720], ["M9", 18.740, 61.720], ["M9", 18.740, 65.720], ["M9", 18.740, 69.720],
  ["M9", 18.740, 79.320], ["M9", 18.740, 83.320], ["M9", 18.740, 87.320], ["M9", 18.740, 91.320],
  ["M9", 18.740, 100.920], ["M9", 18.740, 104.920], ["M9", 18.740, 108.920], ["M9", 18.740, 112.920],
  ["M9", 18.740, 122.520], ["M9", 18.740, 126.520], ["M9", 18.740, 130.520], ["M9", 18.740, 134.520],
  ["M9", 40.340, 14.520], ["M9", 40.340, 18.520], ["M9", 40.340, 22.520], ["M9", 40.340, 26.520],
  ["M9", 40.340, 36.120], ["M9", 40.340, 40.120], ["M9", 40.340, 44.120], ["M9", 40.340, 48.120],
  ["M9", 40.340, 57.720], ["M9", 40.340, 61.720], ["M9", 40.340, 65.720], ["M9", 40.340, 69.720],
  ["M9", 40.340, 79.320], ["M9", 40.340, 83.320], ["M9", 40.340, 87.320], ["M9", 40.340, 91.320],
  ["M9", 40.340, 100.920], ["M9", 40.340, 104.920], ["M9", 40.340, 108.920], ["M9", 40.340, 112.920],
  ["M9", 40.340, 122.520], ["M9", 40.340, 126.520], ["M9", 40.340, 130.520], ["M9", 40.340, 134.520],
  ["M9", 61.940, 14.520], ["M9", 61.940, 18.520], ["M9", 61.940, 22.520], ["M9", 61.940, 26.520],
  ["M9", 61.940, 36.120], ["M9", 61.940, 40.120], ["M9", 61.940, 44.120], ["M9", 61.940, 48.120],
  ["M9", 61.940, 57.720], ["M9", 61.940, 61.720], ["M9", 61.940, 65.720], ["M9", 61.940, 69.720],
  ["M9", 61.940, 79.320], ["M9", 61.940, 83.320], ["M9", 61.940, 87.320], ["M9", 61.940, 91.320],
  ["M9", 61.940, 100.920], ["M9", 61.940, 104.920], ["M9", 61.940, 108.920], ["M9", 61.940, 112.920],
  ["M9", 61.940, 122.520], ["M9", 61.940, 126.520], ["M9", 61.940, 130.520], ["M9", 61.940, 134.520],
  ["M9", 83.540, 14.520], ["M9", 83.540, 18.520], ["M9", 83.540, 22.520], ["M9", 83.540, 26.520],
  ["M9", 83.540, 36.120], ["M9", 83.540, 40.120], ["M9", 83.540, 44.120], ["M9", 83.540, 48.120],
  ["M9", 83.540, 57.720], ["M9", 83.540, 61.720], ["M9", 83.540, 65.720], ["M9", 83.540, 69.720],
  ["M9", 83.540, 79.320], ["M9", 83.540, 83.320], ["M9", 83.540, 87.320], ["M9", 83.540, 91.320],
  ["M9", 83.540, 100.920], ["M9", 83.540, 104.920], ["M9", 83.540, 108.920], ["M9", 83.540, 112.920],
  ["M9", 83.540, 122.520], ["M9", 83.540, 126.520], ["M9", 83.540, 130.520], ["M9", 83.540, 134.520],
  ["M9", 105.140, 14.520], ["M9", 105.140, 18.520], ["M9", 105.140, 22.520], ["M9", 105.140, 26.520],
  ["M9", 105.140, 36.120], ["M9", 105.140, 40.120], ["M9", 105.140, 44.120], ["M9", 105.140, 48.120],
  ["M9", 105.140, 57.720], ["M9", 105.140, 61.720], ["M9", 105.140, 65.720], ["M9", 105.140, 69.720],
  ["M9", 105.140, 79.320], ["M9", 105.140, 83.320], ["M9", 105.140, 87.320], ["M9", 105.140, 91.320],
  ["M9", 105.140, 100.920], ["M9", 105.140, 104.920], ["M9", 105.140, 108.920], ["M9", 105.140, 112.920],
  ["M9", 105.140, 122.520], ["M9", 105.140, 126.520], ["M9", 105.140, 130.520], ["M9", 105.140, 134.520],
  ["M9", 126.740, 14.520], ["M9", 126.740, 18.520], ["M9", 126.740, 22.520], ["M9", 126.740, 26.520],
  ["M9", 126.740, 36.120], ["M9", 126.740, 40.120], ["M9", 126.740, 44.120], ["M9", 126.740, 48.120],
  ["M9", 126.740, 57.720], ["M9", 126.740, 61.720], ["M9", 126.740, 65.720], ["M9", 126.740, 69.720],
  ["M9", 126.740, 79.320], ["M9", 126.740, 83.320], ["M9", 126.740, 87.320], ["M9", 126.740, 91.320],
  ["M9", 126.740, 100.920], ["M9", 126.740, 104.920], ["M9", 126.740, 108.920], ["M9", 126.740, 112.920],
  ["M9", 126.740, 122.520], ["M9", 126.740, 126.520], ["M9", 126.740, 130.520], ["M9", 126.740, 134.520],
  ["M9", 148.340, 14.520], ["M9", 148.340, 18.520], ["M9", 148.340, 22.520], ["M9", 148.340, 26.520],
  ["M9", 148.340, 36.120], ["M9", 148.340, 40.120], ["M9", 148.340, 44.120], ["M9", 148.340, 48.120],
  ["M9", 148.340, 57.720], ["M9", 148.340, 61.720], ["M9", 148.340, 65.720], ["M9", 148.340, 69.720],
  ["M9", 148.340, 79.320], ["M9", 148.340, 83.320], ["M9", 148.340, 87.320], ["M9", 148.340, 91.320],
  ["M9", 148.340, 100.920], ["M9", 148.340, 104.920], ["M9", 148.340, 108.920], ["M9", 148.340, 112.920],
  ["M9", 148.340, 122.520], ["M9", 148.340, 126.520], ["M9", 148.340, 130.520], ["M9", 148.340, 134.520],
  ["M9", 169.940, 14.520], ["M9", 169.940, 18.520], ["M9", 169.940, 22.520], ["M9", 169.940, 26.520],
  ["M9", 169.940, 36.120], ["M9", 169.940, 40.120], ["M9", 169.940, 44.120], ["M9", 169.940, 48.120],
  ["M9", 169.940, 57.720], ["M9", 169.940, 61.720], ["M9", 169.940, 65.720], ["M9", 169.940, 69.720],
  ["M9", 169.940, 79.320], ["M9", 169.940, 83.320], ["M9", 169.940, 87.320], ["M9", 169.940, 91.320],
  ["M9", 169.940, 100.920], ["M9", 169.940, 104.920], ["M9", 169.940, 108.920], ["M9", 169.940, 112.920],
  ["M9", 169.940, 122.520], ["M9", 169.940, 126.520], ["M9", 169.940, 130.520], ["M9", 169.940, 134.520],
  ["M9", 191.540, 14.520], ["M9", 191.540, 18.520], ["M9", 191.540, 22.520], ["M9", 191.540, 26.520],
  ["M9", 191.540, 36.120], ["M9", 191.540, 40.120], ["M9", 191.540, 44.120], ["M9", 191.540, 48.120],
  ["M9", 191.540, 57.720], ["M9", 191.540, 61.720], ["M9", 191.540, 65.720], ["M9", 191.540, 69.720],
  ["M9", 191.540, 79.320], ["M9", 191.540, 83.320], ["M9", 191.540, 87.320], ["M9", 191.540, 91.320],
  ["M9", 191.540, 100.920], ["M9", 191.540, 104.920], ["M9", 191.540, 108.920], ["M9", 191.540, 112.920],
  ["M9", 191.540, 122.520], ["M9", 191.540, 126.520], ["M9", 191.540, 130.520], ["M9", 191.540, 134.520],
  ["M9", 213.140, 14.520], ["M9", 213.140, 18.520], ["M9", 213.140, 22.520], ["M9", 213.140, 26.520],
  ["M9", 213.140, 36.120], ["M9", 213.140, 40.120], ["M9", 213.140, 44.120], ["M9", 213.140, 48.120],
  ["M9", 213.140, 57.720], ["M9", 213.140, 61.720], ["M9", 213.140, 65.720], ["M9", 213.140, 69.720],
  ["M9", 213.140, 79.320], ["M9", 213.140, 83.320], ["M9", 213.140, 87.320], ["M9", 213.140, 91.320],
  ["M9", 213.140, 100.920], ["M9", 213.140, 104.920], ["M9", 213.140, 108.920], ["M9", 213.140, 112.920],
  ["M9", 213.140, 122.520], ["M9", 213.140, 126.520], ["M9", 213.140, 130.520], ["M9", 213.140, 134.520],
  ["M9", 234.740, 14.520], ["M9", 234.740, 18.520], ["M9", 234.740, 22.520], ["M9", 234.740, 26.520],
  ["M9", 234.740, 36.120], ["M9", 234.740, 40.120], ["M9", 234.740, 44.120], ["M9", 234.740, 48.120],
  ["M9", 234.740, 57.720], ["M9", 234.740, 61.720], ["M9", 234.740, 65.720], ["M9", 234.740, 69.720],
  ["M9", 234.740, 79.320], ["M9", 234.740, 83.320], ["M9", 234.740, 87.320], ["M9", 234.740, 91.320],
  ["M9", 234.740, 100.920], ["M9", 234.740, 104.920], ["M9", 234.740, 108.920], ["M9", 234.740, 112.920],
  ["M9", 234.740, 122.520], ["M9", 234.740, 126.520], ["M9", 234.740, 130.520], ["M9", 234.740, 134.520],
  ["M9", 256.340, 14.520], ["M9", 256.340, 18.520], ["M9", 256.340, 22.520], ["M9", 256.340, 26.520],
  ["M9", 256.340, 36.120], ["M9", 256.340, 40.120], ["M9", 256.340, 44.120], ["M9", 256.340, 48.120],
  ["M9", 256.340, 57.720], ["M9", 256.340, 61.720], ["M9", 256.340, 65.720], ["M9", 256.340, 69.720],
  ["M9", 256.340, 79.320], ["M9", 256.340, 83.320], ["M9", 256.340, 87.320], ["M9", 256.340, 91.320],
  ["M9", 256.340, 100.920], ["M9", 256.340, 104.920], ["M9", 256.340, 108.920], ["M9", 256.340, 112.920],
  ["M9", 256.340, 122.520], ["M9", 256.340, 126.520], ["M9", 256.340, 130.520], ["M9", 256.340, 134.520],
  ["M9", 277.940, 14.520], ["M9", 277.940, 18.520], ["M9", 277.940, 22.520], ["M9", 277.940, 26.520],
  ["M9", 277.940, 36.120], ["M9", 277.940, 40.120], ["M9", 277.940, 44.120], ["M9", 277.940, 48.120],
  ["M9", 277.940, 57.720], ["M9", 277.940, 61.720], ["M9", 277.940, 65.720], ["M9", 277.940, 69.720],
  ["M9", 277.940, 79.320], ["M9", 277.940, 83.320], ["M9", 277.940, 87.320], ["M9", 277.940, 91.320],
  ["M9", 277.940, 100.920], ["M9", 277.940, 104.920], ["M9", 277.940, 108.920], ["M9", 277.940, 112.920],
  ["M9", 277.940, 122.520], ["M9", 277.940, 126.520], ["M9", 277.940, 130.520], ["M9", 277.940, 134.520],
  ["M9", 299.540, 14.520], ["M9", 299.540, 18.520], ["M9", 299.540, 22.520], ["M9", 299.540, 26.520],
  ["M9", 299.540, 36.120], ["M9", 299.540, 40.120], ["M9", 299.540, 44.120], ["M9", 299.540, 48.120],
  ["M9", 299.540, 57.720], ["M9", 299.540, 61.720], ["M9", 299.540, 65.720], ["M9", 299.540, 69.720],
  ["M9", 299.540, 79.320], ["M9", 299.540, 83.320], ["M9", 299.540, 87.320], ["M9", 299.540, 91.320],
  ["M9", 299.540, 100.920], ["M9", 299.540, 104.920], ["M9", 299.540, 108.920], ["M9", 299.540, 112.920],
  ["M9", 299.540, 122.520], ["M9", 299.540, 126.520], ["M9", 299.540, 130.520], ["M9", 299.540, 134.520],
  ["M9", 321.140, 14.520], ["M9", 321.140, 18.520], ["M9", 321.140, 22.520], ["M9", 321.140, 26.520],
  ["M9", 321.140, 36.120], ["M9", 321.140, 40.120], ["M9", 321.140, 44.120], ["M9", 321.140, 48.120],
  ["M9", 321.140, 57.720], ["M9", 321.140, 61.720], ["M9", 321.140, 65.720], ["M9", 321.140, 69.720],
  ["M9", 321.140, 79.320], ["M9", 321.140, 83.320], ["M9", 321.140, 87.320], ["M9", 321.140, 91.320],
  ["M9", 321.140, 100.920], ["M9", 321.140, 104.920], ["M9", 321.140, 108.920], ["M9", 321.140, 112.920],
  ["M9", 321.140, 122.520], ["M9", 321.140, 126.520], ["M9", 321.140, 130.520], ["M9", 321.140, 134.520],
  ["M9", 342.740, 14.520], ["M9", 342.740, 18.520], ["M9", 342.740, 22.520], ["M9", 342.740, 26.520],
  ["M9", 342.740, 36.120], ["M9", 342.740, 40.120], ["M9", 342.740, 44.120], ["M9", 342.740, 48.120],
  ["M9", 342.740, 57.720], ["M9", 342.740, 61.720], ["M9", 342.740, 65.720], ["M9", 342.740, 69.720],
  ["M9", 342.740, 79.320], ["M9", 342.740, 83.320], ["M9", 342.740, 87.320], ["M9", 342.740, 91.320],
  ["M9", 342.740, 100.920], ["M9", 342.740, 104.920], ["M9", 342.740, 108.920], ["M9", 342.740, 112.920],
  ["M9", 342.740, 122.520], ["M9", 342.740, 126.520], ["M9", 342.740, 130.520], ["M9", 342.740, 134.520],
  ["M9", 364.340, 14.520], ["M9", 364.340, 18.520], ["M9", 364.340, 22.520], ["M9", 364.340, 26.520],
  ["M9", 364.340, 36.120], ["M9", 364.340, 40.120], ["M9", 364.340, 44.120], ["M9", 364.340, 48.120],
  ["M9", 364.340, 57.720], ["M9", 364.340, 61.720], ["M9", 364.340, 65.720], ["M9", 364.340, 69.720],
  ["M9", 364.340, 79.320], ["M9", 364.340, 83.320], ["M9", 364.340, 87.320], ["M9", 364.340, 91.320],
  ["M9", 364.340, 100.920], ["M9", 364.340, 104.920], ["M9", 364.340, 108.920], ["M9", 364.340, 112.920],
  ["M9", 364.340, 122.520], ["M9", 364.340, 126.520], ["M9", 364.340, 130.520], ["M9", 364.340, 134.520],
]
sources.VSS = [
  ["M9", 24.140, 3.720], ["M9", 24.140, 7.720], ["M9", 24.140, 11.720], ["M9", 24.140, 15.720],
  ["M9", 24.140, 25.320], ["M9", 24.140, 29.320], ["M9", 24.140, 33.320], ["M9", 24.140, 37.320],
  ["M9", 24.140, 46.920], ["M9", 24.140, 50.920], ["M9", 24.140, 54.920], ["M9", 24.140, 58.920],
  ["M9", 24.140, 68.520], ["M9", 24.140, 72.520], ["M9", 24.140, 76.520], ["M9", 24.140, 80.520],
  ["M9", 24.140, 90.120], ["M9", 24.140, 94.120], ["M9", 24.140, 98.120], ["M9", 24.140, 102.120],
  ["M9", 24.140, 111.720], ["M9", 24.140, 115.720], ["M9", 24.140, 119.720], ["M9", 24.140, 123.720],
  ["M9", 45.740, 3.720], ["M9", 45.740, 7.720], ["M9", 45.740, 11.720], ["M9", 45.740, 15.720],
  ["M9", 45.740, 25.320], ["M9", 45.740, 29.320], ["M9", 45.740, 33.320], ["M9", 45.740, 37.320],
  ["M9", 45.740, 46.920], ["M9", 45.740, 50.920], ["M9", 45.740, 54.920], ["M9", 45.740, 58.920],
  ["M9", 45.740, 68.520], ["M9", 45.740, 72.520], ["M9", 45.740, 76.520], ["M9", 45.740, 80.520],
  ["M9", 45.740, 90.120], ["M9", 45.740, 94.120], ["M9", 45.740, 98.120], ["M9", 45.740, 102.120],
  ["M9", 45.740, 111.720], ["M9", 45.740, 115.720], ["M9", 45.740, 119.720], ["M9", 45.740, 123.720],
  ["M9", 67.340, 3.720], ["M9", 67.340, 7.720], ["M9", 67.340, 11.720], ["M9", 67.340, 15.720],
  ["M9", 67.340, 25.320], ["M9", 67.340, 29.320], ["M9", 67.340, 33.320], ["M9", 67.340, 37.320],
  ["M9", 67.340, 46.920], ["M9", 67.340, 50.920], ["M9", 67.340, 54.920], ["M9", 67.340, 58.920],
  ["M9", 67.340, 68.520], ["M9", 67.340, 72.520], ["M9", 67.340, 76.520], ["M9", 67.340, 80.520],
  ["M9", 67.340, 90.120], ["M9", 67.340, 94.120], ["M9", 67.340, 98.120], ["M9", 67.340, 102.120],
  ["M9", 67.340, 111.720], ["M9", 67.340, 115.720], ["M9", 67.340, 119.720], ["M9", 67.340, 123.720],
  ["M9", 88.940, 3.720], ["M9", 88.940, 7.720], ["M9", 88.940, 11.720], ["M9", 88.940, 15.720],
  ["M9", 88.940, 25.320], ["M9", 88.940, 29.320], ["M9", 88.940, 33.320], ["M9", 88.940, 37.320],
  ["M9", 88.940, 46.920], ["M9", 88.940, 50.920], ["M9", 88.940, 54.920], ["M9", 88.940, 58.920],
  ["M9", 88.940, 68.520], ["M9", 88.940, 72.520], ["M9", 88.940, 76.520], ["M9", 88.940, 80.520],
  ["M9", 88.940, 90.120], ["M9", 88.940, 94.120], ["M9", 88.940, 98.120], ["M9", 88.940, 102.120],
  ["M9", 88.940, 111.720], ["M9", 88.940, 115.720], ["M9", 88.940, 119.720], ["M9", 88.940, 123.720],
  ["M9", 110.540, 3.720], ["M9", 110.540, 7.720], ["M9", 110.540, 11.720], ["M9", 110.540, 15.720],
  ["M9", 110.540, 25.320], ["M9", 110.540, 29.320], ["M9", 110.540, 33.320], ["M9", 110.540, 37.320],
  ["M9", 110.540, 46.920], ["M9", 110.540, 50.920], ["M9", 110.540, 54.920], ["M9", 110.540, 58.920],
  ["M9", 110.540, 68.520], ["M9", 110.540, 72.520], ["M9", 110.540, 76.520], ["M9", 110.540, 80.520],
  ["M9", 110.540, 90.120], ["M9", 110.540, 94.120], ["M9", 110.540, 98.120], ["M9", 110.540, 102.120],
  ["M9", 110.540, 111.720], ["M9", 110.540, 115.720], ["M9", 110.540, 119.720], ["M9", 110.540, 123.720],
  ["M9", 132.140, 3.720], ["M9", 132.140, 7.720], ["M9", 132.140, 11.720], ["M9", 132.140, 15.720],
  ["M9", 132.140, 25.320], ["M9", 132.140, 29.320], ["M9", 132.140, 33.320], ["M9", 132.140, 37.320],
  ["M9", 132.140, 46.920], ["M9", 132.140, 50.920], ["M9", 132.140, 54.920], ["M9", 132.140, 58.920],
  ["M9", 132.140, 68.520], ["M9", 132.140, 72.520], ["M9", 132.140, 76.520], ["M9", 132.140, 80.520],
  ["M9", 132.140, 90.120], ["M9", 132.140, 94.120], ["M9", 132.140, 98.120], ["M9", 132.140, 102.120],
  ["M9", 132.140, 111.720], ["M9", 132.140, 115.720], ["M9", 132.140, 119.720], ["M9", 132.140, 123.720],
  ["M9", 153.740, 3.720], ["M9", 153.740, 7.720], ["M9", 153.740, 11.720], ["M9", 153.740, 15.720],
  ["M9", 153.740, 25.320], ["M9", 153.740, 29.320], ["M9", 153.740, 33.320], ["M9", 153.740, 37.320],
  ["M9", 153.740, 46.920], ["M9", 153.740, 50.920], ["M9", 153.740, 54.920], ["M9", 153.740, 58.920],
  ["M9", 153.740, 68.520], ["M9", 153.740, 72.520], ["M9", 153.740, 76.520], ["M9", 153.740, 80.520],
  ["M9", 153.740, 90.120], ["M9", 153.740, 94.120], ["M9", 153.740, 98.120], ["M9", 153.740, 102.120],
  ["M9", 153.740, 111.720], ["M9", 153.740, 115.720], ["M9", 153.740, 119.720], ["M9", 153.740, 123.720],
  ["M9", 175.340, 3.720], ["M9", 175.340, 7.720], ["M9", 175.340, 11.720], ["M9", 175.340, 15.720],
  ["M9", 175.340, 25.320], ["M9", 175.340, 29.320], ["M9", 175.340, 33.320], ["M9", 175.340, 37.320],
  ["M9", 175.340, 46.920], ["M9", 175.340, 50.920], ["M9", 175.340, 54.920], ["M9", 175.340, 58.920],
  ["M9", 175.340, 68.520], ["M9", 175.340, 72.520], ["M9", 175.340, 76.520], ["M9", 175.340, 80.520],
  ["M9", 175.340, 90.120], ["M9", 175.340, 94.120], ["M9", 175.340, 98.120], ["M9", 175.340, 102.120],
  ["M9", 175.340, 111.720], ["M9", 175.340, 115.720], ["M9", 175.340, 119.720], ["M9", 175.340, 123.720],
  ["M9", 196.940, 3.720], ["M9", 196.940, 7.720], ["M9", 196.940, 11.720], ["M9", 196.940, 15.720],
  ["M9", 196.940, 25.320], ["M9", 196.940, 29.320], ["M9", 196.940, 33.320], ["M9", 196.940, 37.320],
  ["M9", 196.940, 46.920], ["M9", 196.940, 50.920], ["M9", 196.940, 54.920], ["M9", 196.940, 58.920],
  ["M9", 196.940, 68.520], ["M9", 196.940, 72.520], ["M9", 196.940, 76.520], ["M9", 196.940, 80.520],
  ["M9", 196.940, 90.120], ["M9", 196.940, 94.120], ["M9", 196.940, 98.120], ["M9", 196.940, 102.120],
  ["M9", 196.940, 111.720], ["M9", 196.940, 115.720], ["M9", 196.940, 119.720], ["M9", 196.940, 123.720],
  ["M9", 218.540, 3.720], ["M9", 218.540, 7.720], ["M9", 218.540, 11.720], ["M9", 218.540, 15.720],
  ["M9", 218.540, 25.320], ["M9", 218.540, 29.320], ["M9", 218.540, 33.320], ["M9", 218.540, 37.320],
  ["M9", 218.540, 46.920], ["M9", 218.540, 50.920], ["M9", 218.540, 54.920], ["M9", 218.540, 58.920],
  ["M9", 218.540, 68.520], ["M9", 218.540, 72.520], ["M9", 218.540, 76.520], ["M9", 218.540, 80.520],
  ["M9", 218.540, 90.120], ["M9", 218.540, 94.120], ["M9", 218.540, 98.120], ["M9", 218.540, 102.120],
  ["M9", 218.540, 111.720], ["M9", 218.540, 115.720], ["M9", 218.540, 119.720], ["M9", 218.540, 123.720],
  ["M9", 240.140, 3.720], ["M9", 240.140, 7.720], ["M9", 240.140, 11.720], ["M9", 240.140, 15.720],
  ["M9", 240.140, 25.320], ["M9", 240.140, 29.320], ["M9", 240.140, 33.320], ["M9", 240.140, 37.320],
  ["M9", 240.140, 46.920], ["M9", 240.140, 50.920], ["M9", 240.140, 54.920], ["M9", 240.140, 58.920],
  ["M9", 240.140, 68.520], ["M9", 240.140, 72.520], ["M9", 240.140, 76.520], ["M9", 240.140, 80.520],
  ["M9", 240.140, 90.120], ["M9", 240.140, 94.120], ["M9", 240.140, 98.120], ["M9", 240.140, 102.120],
  ["M9", 240.140, 111.720], ["M9", 240.140, 115.720], ["M9", 240.140, 119.720], ["M9", 240.140, 123.720],
  ["M9", 261.740, 3.720], ["M9", 261.740, 7.720], ["M9", 261.740, 11.720], ["M9", 261.740, 15.720],
  ["M9", 261.740, 25.320], ["M9", 261.740, 29.320], ["M9", 261.740, 33.320], ["M9", 261.740, 37.320],
  ["M9", 261.740, 46.920], ["M9", 261.740, 50.920], ["M9", 261.740, 54.920], ["M9", 261.740, 58.920],
  ["M9", 261.740, 68.520], ["M9", 261.740, 72.520], ["M9", 261.740, 76.520], ["M9", 261.740, 80.520],
  ["M9", 261.740, 90.120], ["M9", 261.740, 94.120], ["M9", 261.740, 98.120], ["M9", 261.740, 102.120],
  ["M9", 261.740, 111.720], ["M9", 261.740, 115.720], ["M9", 261.740, 119.720], ["M9", 261.740, 123.720],
  ["M9", 283.340, 3.720], ["M9", 283.340, 7.720], ["M9", 283.340, 11.720], ["M9", 283.340, 15.720],
  ["M9", 283.340, 25.320], ["M9", 283.340, 29.320], ["M9", 283.340, 33.320], ["M9", 283.340, 37.320],
  ["M9", 283.340, 46.920], ["M9", 283.340, 50.920], ["M9", 283.340, 54.920], ["M9", 283.340, 58.920],
  ["M9", 283.340, 68.520], ["M9", 283.340, 72.520], ["M9", 283.340, 76.520], ["M9", 283.340, 80.520],
  ["M9", 283.340, 90.120], ["M9", 283.340, 94.120], ["M9", 283.340, 98.120], ["M9", 283.340, 102.120],
  ["M9", 283.340, 111.720], ["M9", 283.340, 115.720], ["M9", 283.340, 119.720], ["M9", 283.340, 123.720],
  ["M9", 304.940, 3.720], ["M9", 304.940, 7.720], ["M9", 304.940, 11.720], ["M9", 304.940, 15.720],
  ["M9", 304.940, 25.320], ["M9", 304.940, 29.320], ["M9", 304.940, 33.320], ["M9", 304.940, 37.320],
  ["M9", 304.940, 46.920], ["M9", 304.940, 50.920], ["M9", 304.940, 54.920], ["M9", 304.940, 58.920],
  ["M9", 304.940, 68.520], ["M9", 304.940, 72.520], ["M9", 304.940, 76.520], ["M9", 304.940, 80.520],
  ["M9", 304.940, 90.120], ["M9", 304.940, 94.120], ["M9", 304.940, 98.120], ["M9", 304.940, 102.120],
  ["M9", 304.940, 111.720], ["M9", 304.940, 115.720], ["M9", 304.940, 119.720], ["M9", 304.940, 123.720],
  ["M9", 326.540, 3.720], ["M9", 326.540, 7.720], ["M9", 326.540, 11.720], ["M9", 326.540, 15.720],
  ["M9", 326.540, 25.320], ["M9", 326.540, 29.320], ["M9", 326.540, 33.320], ["M9", 326.540, 37.320],
  ["M9", 326.540, 46.920], ["M9", 326.540, 50.920], ["M9", 326.540, 54.920], ["M9", 326.540, 58.920],
  ["M9", 326.540, 68.520], ["M9", 326.540, 72.520], ["M9", 326.540, 76.520], ["M9", 326.540, 80.520],
  ["M9", 326.540, 90.120], ["M9", 326.540, 94.120], ["M9", 326.540, 98.120], ["M9", 326.540, 102.120],
  ["M9", 326.540, 111.720], ["M9", 326.540, 115.720], ["M9", 326.540, 119.720], ["M9", 326.540, 123.720],
  ["M9", 348.140, 3.720], ["M9", 348.140, 7.720], ["M9", 348.140, 11.720], ["M9", 348.140, 15.720],
  ["M9", 348.140, 25.320], ["M9", 348.140, 29.320], ["M9", 348.140, 33.320], ["M9", 348.140, 37.320],
  ["M9", 348.140, 46.920], ["M9", 348.140, 50.920], ["M9", 348.140, 54.920], ["M9", 348.140, 58.920],
  ["M9", 348.140, 68.520], ["M9", 348.140, 72.520], ["M9", 348.140, 76.520], ["M9", 348.140, 80.520],
  ["M9", 348.140, 90.120], ["M9", 348.140, 94.120], ["M9", 348.140, 98.120], ["M9", 348.140, 102.120],
  ["M9", 348.140, 111.720], ["M9", 348.140, 115.720], ["M9", 348.140, 119.720], ["M9", 348.140, 123.720],
  ["M9", 369.740, 3.720], ["M9", 369.740, 7.720], ["M9", 369.740, 11.720], ["M9", 369.740, 15.720],
  ["M9", 369.740, 25.320], ["M9", 369.740, 29.320], ["M9", 369.740, 33.320], ["M9", 369.740, 37.320],
  ["M9", 369.740, 46.920], ["M9", 369.740, 50.920], ["M9", 369.740, 54.920], ["M9", 369.740, 58.920],
  ["M9", 369.740, 68.520], ["M9", 369.740, 72.520], ["M9", 369.740, 76.520], ["M9", 369.740, 80.520],
  ["M9", 369.740, 90.120], ["M9", 369.740, 94.120], ["M9", 369.740, 98.120], ["M9", 369.740, 102.120],
  ["M9", 369.740, 111.720], ["M9", 369.740, 115.720], ["M9", 369.740, 119.720], ["M9", 369.740, 123.720],
]
