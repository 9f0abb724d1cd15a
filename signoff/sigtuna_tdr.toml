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
# 115 VDD and 110 VSS bumps of 16 um at 21.6 um for each rail.
[power]
sources.VDD = [
  ["M9", 9.560, 9.120], ["M9", 9.560, 13.120], ["M9", 9.560, 17.120], ["M9", 9.560, 21.120],
  ["M9", 9.560, 30.720], ["M9", 9.560, 34.720], ["M9", 9.560, 38.720], ["M9", 9.560, 42.720],
  ["M9", 9.560, 52.320], ["M9", 9.560, 56.320], ["M9", 9.560, 60.320], ["M9", 9.560, 64.320],
  ["M9", 9.560, 73.920], ["M9", 9.560, 77.920], ["M9", 9.560, 81.920], ["M9", 9.560, 85.920],
  ["M9", 9.560, 95.520], ["M9", 9.560, 99.520], ["M9", 9.560, 103.520], ["M9", 9.560, 107.520],
  ["M9", 31.160, 9.120], ["M9", 31.160, 13.120], ["M9", 31.160, 17.120], ["M9", 31.160, 21.120],
  ["M9", 31.160, 30.720], ["M9", 31.160, 34.720], ["M9", 31.160, 38.720], ["M9", 31.160, 42.720],
  ["M9", 31.160, 52.320], ["M9", 31.160, 56.320], ["M9", 31.160, 60.320], ["M9", 31.160, 64.320],
  ["M9", 31.160, 73.920], ["M9", 31.160, 77.920], ["M9", 31.160, 81.920], ["M9", 31.160, 85.920],
  ["M9", 31.160, 95.520], ["M9", 31.160, 99.520], ["M9", 31.160, 103.520], ["M9", 31.160, 107.520],
  ["M9", 52.760, 9.120], ["M9", 52.760, 13.120], ["M9", 52.760, 17.120], ["M9", 52.760, 21.120],
  ["M9", 52.760, 30.720], ["M9", 52.760, 34.720], ["M9", 52.760, 38.720], ["M9", 52.760, 42.720],
  ["M9", 52.760, 52.320], ["M9", 52.760, 56.320], ["M9", 52.760, 60.320], ["M9", 52.760, 64.320],
  ["M9", 52.760, 73.920], ["M9", 52.760, 77.920], ["M9", 52.760, 81.920], ["M9", 52.760, 85.920],
  ["M9", 52.760, 95.520], ["M9", 52.760, 99.520], ["M9", 52.760, 103.520], ["M9", 52.760, 107.520],
  ["M9", 74.360, 9.120], ["M9", 74.360, 13.120], ["M9", 74.360, 17.120], ["M9", 74.360, 21.120],
  ["M9", 74.360, 30.720], ["M9", 74.360, 34.720], ["M9", 74.360, 38.720], ["M9", 74.360, 42.720],
  ["M9", 74.360, 52.320], ["M9", 74.360, 56.320], ["M9", 74.360, 60.320], ["M9", 74.360, 64.320],
  ["M9", 74.360, 73.920], ["M9", 74.360, 77.920], ["M9", 74.360, 81.920], ["M9", 74.360, 85.920],
  ["M9", 74.360, 95.520], ["M9", 74.360, 99.520], ["M9", 74.360, 103.520], ["M9", 74.360, 107.520],
  ["M9", 95.960, 9.120], ["M9", 95.960, 13.120], ["M9", 95.960, 17.120], ["M9", 95.960, 21.120],
  ["M9", 95.960, 30.720], ["M9", 95.960, 34.720], ["M9", 95.960, 38.720], ["M9", 95.960, 42.720],
  ["M9", 95.960, 52.320], ["M9", 95.960, 56.320], ["M9", 95.960, 60.320], ["M9", 95.960, 64.320],
  ["M9", 95.960, 73.920], ["M9", 95.960, 77.920], ["M9", 95.960, 81.920], ["M9", 95.960, 85.920],
  ["M9", 95.960, 95.520], ["M9", 95.960, 99.520], ["M9", 95.960, 103.520], ["M9", 95.960, 107.520],
  ["M9", 117.560, 9.120], ["M9", 117.560, 13.120], ["M9", 117.560, 17.120], ["M9", 117.560, 21.120],
  ["M9", 117.560, 30.720], ["M9", 117.560, 34.720], ["M9", 117.560, 38.720], ["M9", 117.560, 42.720],
  ["M9", 117.560, 52.320], ["M9", 117.560, 56.320], ["M9", 117.560, 60.320], ["M9", 117.560, 64.320],
  ["M9", 117.560, 73.920], ["M9", 117.560, 77.920], ["M9", 117.560, 81.920], ["M9", 117.560, 85.920],
  ["M9", 117.560, 95.520], ["M9", 117.560, 99.520], ["M9", 117.560, 103.520], ["M9", 117.560, 107.520],
  ["M9", 139.160, 9.120], ["M9", 139.160, 13.120], ["M9", 139.160, 17.120], ["M9", 139.160, 21.120],
  ["M9", 139.160, 30.720], ["M9", 139.160, 34.720], ["M9", 139.160, 38.720], ["M9", 139.160, 42.720],
  ["M9", 139.160, 52.320], ["M9", 139.160, 56.320], ["M9", 139.160, 60.320], ["M9", 139.160, 64.320],
  ["M9", 139.160, 73.920], ["M9", 139.160, 77.920], ["M9", 139.160, 81.920], ["M9", 139.160, 85.920],
  ["M9", 139.160, 95.520], ["M9", 139.160, 99.520], ["M9", 139.160, 103.520], ["M9", 139.160, 107.520],
  ["M9", 160.760, 9.120], ["M9", 160.760, 13.120], ["M9", 160.760, 17.120], ["M9", 160.760, 21.120],
  ["M9", 160.760, 30.720], ["M9", 160.760, 34.720], ["M9", 160.760, 38.720], ["M9", 160.760, 42.720],
  ["M9", 160.760, 52.320], ["M9", 160.760, 56.320], ["M9", 160.760, 60.320], ["M9", 160.760, 64.320],
  ["M9", 160.760, 73.920], ["M9", 160.760, 77.920], ["M9", 160.760, 81.920], ["M9", 160.760, 85.920],
  ["M9", 160.760, 95.520], ["M9", 160.760, 99.520], ["M9", 160.760, 103.520], ["M9", 160.760, 107.520],
  ["M9", 182.360, 9.120], ["M9", 182.360, 13.120], ["M9", 182.360, 17.120], ["M9", 182.360, 21.120],
  ["M9", 182.360, 30.720], ["M9", 182.360, 34.720], ["M9", 182.360, 38.720], ["M9", 182.360, 42.720],
  ["M9", 182.360, 52.320], ["M9", 182.360, 56.320], ["M9", 182.360, 60.320], ["M9", 182.360, 64.320],
  ["M9", 182.360, 73.920], ["M9", 182.360, 77.920], ["M9", 182.360, 81.920], ["M9", 182.360, 85.920],
  ["M9", 182.360, 95.520], ["M9", 182.360, 99.520], ["M9", 182.360, 103.520], ["M9", 182.360, 107.520],
  ["M9", 203.960, 9.120], ["M9", 203.960, 13.120], ["M9", 203.960, 17.120], ["M9", 203.960, 21.120],
  ["M9", 203.960, 30.720], ["M9", 203.960, 34.720], ["M9", 203.960, 38.720], ["M9", 203.960, 42.720],
  ["M9", 203.960, 52.320], ["M9", 203.960, 56.320], ["M9", 203.960, 60.320], ["M9", 203.960, 64.320],
  ["M9", 203.960, 73.920], ["M9", 203.960, 77.920], ["M9", 203.960, 81.920], ["M9", 203.960, 85.920],
  ["M9", 203.960, 95.520], ["M9", 203.960, 99.520], ["M9", 203.960, 103.520], ["M9", 203.960, 107.520],
  ["M9", 225.560, 9.120], ["M9", 225.560, 13.120], ["M9", 225.560, 17.120], ["M9", 225.560, 21.120],
  ["M9", 225.560, 30.720], ["M9", 225.560, 34.720], ["M9", 225.560, 38.720], ["M9", 225.560, 42.720],
  ["M9", 225.560, 52.320], ["M9", 225.560, 56.320], ["M9", 225.560, 60.320], ["M9", 225.560, 64.320],
  ["M9", 225.560, 73.920], ["M9", 225.560, 77.920], ["M9", 225.560, 81.920], ["M9", 225.560, 85.920],
  ["M9", 225.560, 95.520], ["M9", 225.560, 99.520], ["M9", 225.560, 103.520], ["M9", 225.560, 107.520],
  ["M9", 247.160, 9.120], ["M9", 247.160, 13.120], ["M9", 247.160, 17.120], ["M9", 247.160, 21.120],
  ["M9", 247.160, 30.720], ["M9", 247.160, 34.720], ["M9", 247.160, 38.720], ["M9", 247.160, 42.720],
  ["M9", 247.160, 52.320], ["M9", 247.160, 56.320], ["M9", 247.160, 60.320], ["M9", 247.160, 64.320],
  ["M9", 247.160, 73.920], ["M9", 247.160, 77.920], ["M9", 247.160, 81.920], ["M9", 247.160, 85.920],
  ["M9", 247.160, 95.520], ["M9", 247.160, 99.520], ["M9", 247.160, 103.520], ["M9", 247.160, 107.520],
  ["M9", 268.760, 9.120], ["M9", 268.760, 13.120], ["M9", 268.760, 17.120], ["M9", 268.760, 21.120],
  ["M9", 268.760, 30.720], ["M9", 268.760, 34.720], ["M9", 268.760, 38.720], ["M9", 268.760, 42.720],
  ["M9", 268.760, 52.320], ["M9", 268.760, 56.320], ["M9", 268.760, 60.320], ["M9", 268.760, 64.320],
  ["M9", 268.760, 73.920], ["M9", 268.760, 77.920], ["M9", 268.760, 81.920], ["M9", 268.760, 85.920],
  ["M9", 268.760, 95.520], ["M9", 268.760, 99.520], ["M9", 268.760, 103.520], ["M9", 268.760, 107.520],
  ["M9", 290.360, 9.120], ["M9", 290.360, 13.120], ["M9", 290.360, 17.120], ["M9", 290.360, 21.120],
  ["M9", 290.360, 30.720], ["M9", 290.360, 34.720], ["M9", 290.360, 38.720], ["M9", 290.360, 42.720],
  ["M9", 290.360, 52.320], ["M9", 290.360, 56.320], ["M9", 290.360, 60.320], ["M9", 290.360, 64.320],
  ["M9", 290.360, 73.920], ["M9", 290.360, 77.920], ["M9", 290.360, 81.920], ["M9", 290.360, 85.920],
  ["M9", 290.360, 95.520], ["M9", 290.360, 99.520], ["M9", 290.360, 103.520], ["M9", 290.360, 107.520],
  ["M9", 311.960, 9.120], ["M9", 311.960, 13.120], ["M9", 311.960, 17.120], ["M9", 311.960, 21.120],
  ["M9", 311.960, 30.720], ["M9", 311.960, 34.720], ["M9", 311.960, 38.720], ["M9", 311.960, 42.720],
  ["M9", 311.960, 52.320], ["M9", 311.960, 56.320], ["M9", 311.960, 60.320], ["M9", 311.960, 64.320],
  ["M9", 311.960, 73.920], ["M9", 311.960, 77.920], ["M9", 311.960, 81.920], ["M9", 311.960, 85.920],
  ["M9", 311.960, 95.520], ["M9", 311.960, 99.520], ["M9", 311.960, 103.520], ["M9", 311.960, 107.520],
  ["M9", 333.560, 9.120], ["M9", 333.560, 13.120], ["M9", 333.560, 17.120], ["M9", 333.560, 21.120],
  ["M9", 333.560, 30.720], ["M9", 333.560, 34.720], ["M9", 333.560, 38.720], ["M9", 333.560, 42.720],
  ["M9", 333.560, 52.320], ["M9", 333.560, 56.320], ["M9", 333.560, 60.320], ["M9", 333.560, 64.320],
  ["M9", 333.560, 73.920], ["M9", 333.560, 77.920], ["M9", 333.560, 81.920], ["M9", 333.560, 85.920],
  ["M9", 333.560, 95.520], ["M9", 333.560, 99.520], ["M9", 333.560, 103.520], ["M9", 333.560, 107.520],
  ["M9", 355.160, 9.120], ["M9", 355.160, 13.120], ["M9", 355.160, 17.120], ["M9", 355.160, 21.120],
  ["M9", 355.160, 30.720], ["M9", 355.160, 34.720], ["M9", 355.160, 38.720], ["M9", 355.160, 42.720],
  ["M9", 355.160, 52.320], ["M9", 355.160, 56.320], ["M9", 355.160, 60.320], ["M9", 355.160, 64.320],
  ["M9", 355.160, 73.920], ["M9", 355.160, 77.920], ["M9", 355.160, 81.920], ["M9", 355.160, 85.920],
  ["M9", 355.160, 95.520], ["M9", 355.160, 99.520], ["M9", 355.160, 103.520], ["M9", 355.160, 107.520],
  ["M9", 376.760, 9.120], ["M9", 376.760, 13.120], ["M9", 376.760, 17.120], ["M9", 376.760, 21.120],
  ["M9", 376.760, 30.720], ["M9", 376.760, 34.720], ["M9", 376.760, 38.720], ["M9", 376.760, 42.720],
  ["M9", 376.760, 52.320], ["M9", 376.760, 56.320], ["M9", 376.760, 60.320], ["M9", 376.760, 64.320],
  ["M9", 376.760, 73.920], ["M9", 376.760, 77.920], ["M9", 376.760, 81.920], ["M9", 376.760, 85.920],
  ["M9", 376.760, 95.520], ["M9", 376.760, 99.520], ["M9", 376.760, 103.520], ["M9", 376.760, 107.520],
  ["M9", 398.360, 9.120], ["M9", 398.360, 13.120], ["M9", 398.360, 17.120], ["M9", 398.360, 21.120],
  ["M9", 398.360, 30.720], ["M9", 398.360, 34.720], ["M9", 398.360, 38.720], ["M9", 398.360, 42.720],
  ["M9", 398.360, 52.320], ["M9", 398.360, 56.320], ["M9", 398.360, 60.320], ["M9", 398.360, 64.320],
  ["M9", 398.360, 73.920], ["M9", 398.360, 77.920], ["M9", 398.360, 81.920], ["M9", 398.360, 85.920],
  ["M9", 398.360, 95.520], ["M9", 398.360, 99.520], ["M9", 398.360, 103.520], ["M9", 398.360, 107.520],
  ["M9", 419.960, 9.120], ["M9", 419.960, 13.120], ["M9", 419.960, 17.120], ["M9", 419.960, 21.120],
  ["M9", 419.960, 30.720], ["M9", 419.960, 34.720], ["M9", 419.960, 38.720], ["M9", 419.960, 42.720],
  ["M9", 419.960, 52.320], ["M9", 419.960, 56.320], ["M9", 419.960, 60.320], ["M9", 419.960, 64.320],
  ["M9", 419.960, 73.920], ["M9", 419.960, 77.920], ["M9", 419.960, 81.920], ["M9", 419.960, 85.920],
  ["M9", 419.960, 95.520], ["M9", 419.960, 99.520], ["M9", 419.960, 103.520], ["M9", 419.960, 107.520],
  ["M9", 441.560, 9.120], ["M9", 441.560, 13.120], ["M9", 441.560, 17.120], ["M9", 441.560, 21.120],
  ["M9", 441.560, 30.720], ["M9", 441.560, 34.720], ["M9", 441.560, 38.720], ["M9", 441.560, 42.720],
  ["M9", 441.560, 52.320], ["M9", 441.560, 56.320], ["M9", 441.560, 60.320], ["M9", 441.560, 64.320],
  ["M9", 441.560, 73.920], ["M9", 441.560, 77.920], ["M9", 441.560, 81.920], ["M9", 441.560, 85.920],
  ["M9", 441.560, 95.520], ["M9", 441.560, 99.520], ["M9", 441.560, 103.520], ["M9", 441.560, 107.520],
  ["M9", 463.160, 9.120], ["M9", 463.160, 13.120], ["M9", 463.160, 17.120], ["M9", 463.160, 21.120],
  ["M9", 463.160, 30.720], ["M9", 463.160, 34.720], ["M9", 463.160, 38.720], ["M9", 463.160, 42.720],
  ["M9", 463.160, 52.320], ["M9", 463.160, 56.320], ["M9", 463.160, 60.320], ["M9", 463.160, 64.320],
  ["M9", 463.160, 73.920], ["M9", 463.160, 77.920], ["M9", 463.160, 81.920], ["M9", 463.160, 85.920],
  ["M9", 463.160, 95.520], ["M9", 463.160, 99.520], ["M9", 463.160, 103.520], ["M9", 463.160, 107.520],
  ["M9", 484.760, 9.120], ["M9", 484.760, 13.120], ["M9", 484.760, 17.120], ["M9", 484.760, 21.120],
  ["M9", 484.760, 30.720], ["M9", 484.760, 34.720], ["M9", 484.760, 38.720], ["M9", 484.760, 42.720],
  ["M9", 484.760, 52.320], ["M9", 484.760, 56.320], ["M9", 484.760, 60.320], ["M9", 484.760, 64.320],
  ["M9", 484.760, 73.920], ["M9", 484.760, 77.920], ["M9", 484.760, 81.920], ["M9", 484.760, 85.920],
  ["M9", 484.760, 95.520], ["M9", 484.760, 99.520], ["M9", 484.760, 103.520], ["M9", 484.760, 107.520],
]
sources.VSS = [
  ["M9", 14.960, 19.920], ["M9", 14.960, 23.920], ["M9", 14.960, 27.920], ["M9", 14.960, 31.920],
  ["M9", 14.960, 41.520], ["M9", 14.960, 45.520], ["M9", 14.960, 49.520], ["M9", 14.960, 53.520],
  ["M9", 14.960, 63.120], ["M9", 14.960, 67.120], ["M9", 14.960, 71.120], ["M9", 14.960, 75.120],
  ["M9", 14.960, 84.720], ["M9", 14.960, 88.720], ["M9", 14.960, 92.720], ["M9", 14.960, 96.720],
  ["M9", 14.960, 106.320], ["M9", 14.960, 110.320], ["M9", 14.960, 114.320], ["M9", 14.960, 118.320],
  ["M9", 36.560, 19.920], ["M9", 36.560, 23.920], ["M9", 36.560, 27.920], ["M9", 36.560, 31.920],
  ["M9", 36.560, 41.520], ["M9", 36.560, 45.520], ["M9", 36.560, 49.520], ["M9", 36.560, 53.520],
  ["M9", 36.560, 63.120], ["M9", 36.560, 67.120], ["M9", 36.560, 71.120], ["M9", 36.560, 75.120],
  ["M9", 36.560, 84.720], ["M9", 36.560, 88.720], ["M9", 36.560, 92.720], ["M9", 36.560, 96.720],
  ["M9", 36.560, 106.320], ["M9", 36.560, 110.320], ["M9", 36.560, 114.320], ["M9", 36.560, 118.320],
  ["M9", 58.160, 19.920], ["M9", 58.160, 23.920], ["M9", 58.160, 27.920], ["M9", 58.160, 31.920],
  ["M9", 58.160, 41.520], ["M9", 58.160, 45.520], ["M9", 58.160, 49.520], ["M9", 58.160, 53.520],
  ["M9", 58.160, 63.120], ["M9", 58.160, 67.120], ["M9", 58.160, 71.120], ["M9", 58.160, 75.120],
  ["M9", 58.160, 84.720], ["M9", 58.160, 88.720], ["M9", 58.160, 92.720], ["M9", 58.160, 96.720],
  ["M9", 58.160, 106.320], ["M9", 58.160, 110.320], ["M9", 58.160, 114.320], ["M9", 58.160, 118.320],
  ["M9", 79.760, 19.920], ["M9", 79.760, 23.920], ["M9", 79.760, 27.920], ["M9", 79.760, 31.920],
  ["M9", 79.760, 41.520], ["M9", 79.760, 45.520], ["M9", 79.760, 49.520], ["M9", 79.760, 53.520],
  ["M9", 79.760, 63.120], ["M9", 79.760, 67.120], ["M9", 79.760, 71.120], ["M9", 79.760, 75.120],
  ["M9", 79.760, 84.720], ["M9", 79.760, 88.720], ["M9", 79.760, 92.720], ["M9", 79.760, 96.720],
  ["M9", 79.760, 106.320], ["M9", 79.760, 110.320], ["M9", 79.760, 114.320], ["M9", 79.760, 118.320],
  ["M9", 101.360, 19.920], ["M9", 101.360, 23.920], ["M9", 101.360, 27.920], ["M9", 101.360, 31.920],
  ["M9", 101.360, 41.520], ["M9", 101.360, 45.520], ["M9", 101.360, 49.520], ["M9", 101.360, 53.520],
  ["M9", 101.360, 63.120], ["M9", 101.360, 67.120], ["M9", 101.360, 71.120], ["M9", 101.360, 75.120],
  ["M9", 101.360, 84.720], ["M9", 101.360, 88.720], ["M9", 101.360, 92.720], ["M9", 101.360, 96.720],
  ["M9", 101.360, 106.320], ["M9", 101.360, 110.320], ["M9", 101.360, 114.320], ["M9", 101.360, 118.320],
  ["M9", 122.960, 19.920], ["M9", 122.960, 23.920], ["M9", 122.960, 27.920], ["M9", 122.960, 31.920],
  ["M9", 122.960, 41.520], ["M9", 122.960, 45.520], ["M9", 122.960, 49.520], ["M9", 122.960, 53.520],
  ["M9", 122.960, 63.120], ["M9", 122.960, 67.120], ["M9", 122.960, 71.120], ["M9", 122.960, 75.120],
  ["M9", 122.960, 84.720], ["M9", 122.960, 88.720], ["M9", 122.960, 92.720], ["M9", 122.960, 96.720],
  ["M9", 122.960, 106.320], ["M9", 122.960, 110.320], ["M9", 122.960, 114.320], ["M9", 122.960, 118.320],
  ["M9", 144.560, 19.920], ["M9", 144.560, 23.920], ["M9", 144.560, 27.920], ["M9", 144.560, 31.920],
  ["M9", 144.560, 41.520], ["M9", 144.560, 45.520], ["M9", 144.560, 49.520], ["M9", 144.560, 53.520],
  ["M9", 144.560, 63.120], ["M9", 144.560, 67.120], ["M9", 144.560, 71.120], ["M9", 144.560, 75.120],
  ["M9", 144.560, 84.720], ["M9", 144.560, 88.720], ["M9", 144.560, 92.720], ["M9", 144.560, 96.720],
  ["M9", 144.560, 106.320], ["M9", 144.560, 110.320], ["M9", 144.560, 114.320], ["M9", 144.560, 118.320],
  ["M9", 166.160, 19.920], ["M9", 166.160, 23.920], ["M9", 166.160, 27.920], ["M9", 166.160, 31.920],
  ["M9", 166.160, 41.520], ["M9", 166.160, 45.520], ["M9", 166.160, 49.520], ["M9", 166.160, 53.520],
  ["M9", 166.160, 63.120], ["M9", 166.160, 67.120], ["M9", 166.160, 71.120], ["M9", 166.160, 75.120],
  ["M9", 166.160, 84.720], ["M9", 166.160, 88.720], ["M9", 166.160, 92.720], ["M9", 166.160, 96.720],
  ["M9", 166.160, 106.320], ["M9", 166.160, 110.320], ["M9", 166.160, 114.320], ["M9", 166.160, 118.320],
  ["M9", 187.760, 19.920], ["M9", 187.760, 23.920], ["M9", 187.760, 27.920], ["M9", 187.760, 31.920],
  ["M9", 187.760, 41.520], ["M9", 187.760, 45.520], ["M9", 187.760, 49.520], ["M9", 187.760, 53.520],
  ["M9", 187.760, 63.120], ["M9", 187.760, 67.120], ["M9", 187.760, 71.120], ["M9", 187.760, 75.120],
  ["M9", 187.760, 84.720], ["M9", 187.760, 88.720], ["M9", 187.760, 92.720], ["M9", 187.760, 96.720],
  ["M9", 187.760, 106.320], ["M9", 187.760, 110.320], ["M9", 187.760, 114.320], ["M9", 187.760, 118.320],
  ["M9", 209.360, 19.920], ["M9", 209.360, 23.920], ["M9", 209.360, 27.920], ["M9", 209.360, 31.920],
  ["M9", 209.360, 41.520], ["M9", 209.360, 45.520], ["M9", 209.360, 49.520], ["M9", 209.360, 53.520],
  ["M9", 209.360, 63.120], ["M9", 209.360, 67.120], ["M9", 209.360, 71.120], ["M9", 209.360, 75.120],
  ["M9", 209.360, 84.720], ["M9", 209.360, 88.720], ["M9", 209.360, 92.720], ["M9", 209.360, 96.720],
  ["M9", 209.360, 106.320], ["M9", 209.360, 110.320], ["M9", 209.360, 114.320], ["M9", 209.360, 118.320],
  ["M9", 230.960, 19.920], ["M9", 230.960, 23.920], ["M9", 230.960, 27.920], ["M9", 230.960, 31.920],
  ["M9", 230.960, 41.520], ["M9", 230.960, 45.520], ["M9", 230.960, 49.520], ["M9", 230.960, 53.520],
  ["M9", 230.960, 63.120], ["M9", 230.960, 67.120], ["M9", 230.960, 71.120], ["M9", 230.960, 75.120],
  ["M9", 230.960, 84.720], ["M9", 230.960, 88.720], ["M9", 230.960, 92.720], ["M9", 230.960, 96.720],
  ["M9", 230.960, 106.320], ["M9", 230.960, 110.320], ["M9", 230.960, 114.320], ["M9", 230.960, 118.320],
  ["M9", 252.560, 19.920], ["M9", 252.560, 23.920], ["M9", 252.560, 27.920], ["M9", 252.560, 31.920],
  ["M9", 252.560, 41.520], ["M9", 252.560, 45.520], ["M9", 252.560, 49.520], ["M9", 252.560, 53.520],
  ["M9", 252.560, 63.120], ["M9", 252.560, 67.120], ["M9", 252.560, 71.120], ["M9", 252.560, 75.120],
  ["M9", 252.560, 84.720], ["M9", 252.560, 88.720], ["M9", 252.560, 92.720], ["M9", 252.560, 96.720],
  ["M9", 252.560, 106.320], ["M9", 252.560, 110.320], ["M9", 252.560, 114.320], ["M9", 252.560, 118.320],
  ["M9", 274.160, 19.920], ["M9", 274.160, 23.920], ["M9", 274.160, 27.920], ["M9", 274.160, 31.920],
  ["M9", 274.160, 41.520], ["M9", 274.160, 45.520], ["M9", 274.160, 49.520], ["M9", 274.160, 53.520],
  ["M9", 274.160, 63.120], ["M9", 274.160, 67.120], ["M9", 274.160, 71.120], ["M9", 274.160, 75.120],
  ["M9", 274.160, 84.720], ["M9", 274.160, 88.720], ["M9", 274.160, 92.720], ["M9", 274.160, 96.720],
  ["M9", 274.160, 106.320], ["M9", 274.160, 110.320], ["M9", 274.160, 114.320], ["M9", 274.160, 118.320],
  ["M9", 295.760, 19.920], ["M9", 295.760, 23.920], ["M9", 295.760, 27.920], ["M9", 295.760, 31.920],
  ["M9", 295.760, 41.520], ["M9", 295.760, 45.520], ["M9", 295.760, 49.520], ["M9", 295.760, 53.520],
  ["M9", 295.760, 63.120], ["M9", 295.760, 67.120], ["M9", 295.760, 71.120], ["M9", 295.760, 75.120],
  ["M9", 295.760, 84.720], ["M9", 295.760, 88.720], ["M9", 295.760, 92.720], ["M9", 295.760, 96.720],
  ["M9", 295.760, 106.320], ["M9", 295.760, 110.320], ["M9", 295.760, 114.320], ["M9", 295.760, 118.320],
  ["M9", 317.360, 19.920], ["M9", 317.360, 23.920], ["M9", 317.360, 27.920], ["M9", 317.360, 31.920],
  ["M9", 317.360, 41.520], ["M9", 317.360, 45.520], ["M9", 317.360, 49.520], ["M9", 317.360, 53.520],
  ["M9", 317.360, 63.120], ["M9", 317.360, 67.120], ["M9", 317.360, 71.120], ["M9", 317.360, 75.120],
  ["M9", 317.360, 84.720], ["M9", 317.360, 88.720], ["M9", 317.360, 92.720], ["M9", 317.360, 96.720],
  ["M9", 317.360, 106.320], ["M9", 317.360, 110.320], ["M9", 317.360, 114.320], ["M9", 317.360, 118.320],
  ["M9", 338.960, 19.920], ["M9", 338.960, 23.920], ["M9", 338.960, 27.920], ["M9", 338.960, 31.920],
  ["M9", 338.960, 41.520], ["M9", 338.960, 45.520], ["M9", 338.960, 49.520], ["M9", 338.960, 53.520],
  ["M9", 338.960, 63.120], ["M9", 338.960, 67.120], ["M9", 338.960, 71.120], ["M9", 338.960, 75.120],
  ["M9", 338.960, 84.720], ["M9", 338.960, 88.720], ["M9", 338.960, 92.720], ["M9", 338.960, 96.720],
  ["M9", 338.960, 106.320], ["M9", 338.960, 110.320], ["M9", 338.960, 114.320], ["M9", 338.960, 118.320],
  ["M9", 360.560, 19.920], ["M9", 360.560, 23.920], ["M9", 360.560, 27.920], ["M9", 360.560, 31.920],
  ["M9", 360.560, 41.520], ["M9", 360.560, 45.520], ["M9", 360.560, 49.520], ["M9", 360.560, 53.520],
  ["M9", 360.560, 63.120], ["M9", 360.560, 67.120], ["M9", 360.560, 71.120], ["M9", 360.560, 75.120],
  ["M9", 360.560, 84.720], ["M9", 360.560, 88.720], ["M9", 360.560, 92.720], ["M9", 360.560, 96.720],
  ["M9", 360.560, 106.320], ["M9", 360.560, 110.320], ["M9", 360.560, 114.320], ["M9", 360.560, 118.320],
  ["M9", 382.160, 19.920], ["M9", 382.160, 23.920], ["M9", 382.160, 27.920], ["M9", 382.160, 31.920],
  ["M9", 382.160, 41.520], ["M9", 382.160, 45.520], ["M9", 382.160, 49.520], ["M9", 382.160, 53.520],
  ["M9", 382.160, 63.120], ["M9", 382.160, 67.120], ["M9", 382.160, 71.120], ["M9", 382.160, 75.120],
  ["M9", 382.160, 84.720], ["M9", 382.160, 88.720], ["M9", 382.160, 92.720], ["M9", 382.160, 96.720],
  ["M9", 382.160, 106.320], ["M9", 382.160, 110.320], ["M9", 382.160, 114.320], ["M9", 382.160, 118.320],
  ["M9", 403.760, 19.920], ["M9", 403.760, 23.920], ["M9", 403.760, 27.920], ["M9", 403.760, 31.920],
  ["M9", 403.760, 41.520], ["M9", 403.760, 45.520], ["M9", 403.760, 49.520], ["M9", 403.760, 53.520],
  ["M9", 403.760, 63.120], ["M9", 403.760, 67.120], ["M9", 403.760, 71.120], ["M9", 403.760, 75.120],
  ["M9", 403.760, 84.720], ["M9", 403.760, 88.720], ["M9", 403.760, 92.720], ["M9", 403.760, 96.720],
  ["M9", 403.760, 106.320], ["M9", 403.760, 110.320], ["M9", 403.760, 114.320], ["M9", 403.760, 118.320],
  ["M9", 425.360, 19.920], ["M9", 425.360, 23.920], ["M9", 425.360, 27.920], ["M9", 425.360, 31.920],
  ["M9", 425.360, 41.520], ["M9", 425.360, 45.520], ["M9", 425.360, 49.520], ["M9", 425.360, 53.520],
  ["M9", 425.360, 63.120], ["M9", 425.360, 67.120], ["M9", 425.360, 71.120], ["M9", 425.360, 75.120],
  ["M9", 425.360, 84.720], ["M9", 425.360, 88.720], ["M9", 425.360, 92.720], ["M9", 425.360, 96.720],
  ["M9", 425.360, 106.320], ["M9", 425.360, 110.320], ["M9", 425.360, 114.320], ["M9", 425.360, 118.320],
  ["M9", 446.960, 19.920], ["M9", 446.960, 23.920], ["M9", 446.960, 27.920], ["M9", 446.960, 31.920],
  ["M9", 446.960, 41.520], ["M9", 446.960, 45.520], ["M9", 446.960, 49.520], ["M9", 446.960, 53.520],
  ["M9", 446.960, 63.120], ["M9", 446.960, 67.120], ["M9", 446.960, 71.120], ["M9", 446.960, 75.120],
  ["M9", 446.960, 84.720], ["M9", 446.960, 88.720], ["M9", 446.960, 92.720], ["M9", 446.960, 96.720],
  ["M9", 446.960, 106.320], ["M9", 446.960, 110.320], ["M9", 446.960, 114.320], ["M9", 446.960, 118.320],
  ["M9", 468.560, 19.920], ["M9", 468.560, 23.920], ["M9", 468.560, 27.920], ["M9", 468.560, 31.920],
  ["M9", 468.560, 41.520], ["M9", 468.560, 45.520], ["M9", 468.560, 49.520], ["M9", 468.560, 53.520],
  ["M9", 468.560, 63.120], ["M9", 468.560, 67.120], ["M9", 468.560, 71.120], ["M9", 468.560, 75.120],
  ["M9", 468.560, 84.720], ["M9", 468.560, 88.720], ["M9", 468.560, 92.720], ["M9", 468.560, 96.720],
  ["M9", 468.560, 106.320], ["M9", 468.560, 110.320], ["M9", 468.560, 114.320], ["M9", 468.560, 118.320],
]
