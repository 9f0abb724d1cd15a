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

# Bumps of 16 um stand on each rail's M9 straps at 43.2 um in both directions,
# four strap pitches and the largest such grid within a 50 um bump pitch. Each
# bump feeds its strap at points one strap width apart under the pad.
# scripts/bump_sources.tcl writes the lists from the routed top.
[power]
sources.VDD = [
  ["M9", 20.360, 6.150], ["M9", 20.360, 10.150], ["M9", 20.360, 14.150], ["M9", 20.360, 18.150],
  ["M9", 20.360, 49.350], ["M9", 20.360, 53.350], ["M9", 20.360, 57.350], ["M9", 20.360, 61.350],
  ["M9", 20.360, 92.550], ["M9", 20.360, 96.550], ["M9", 20.360, 100.550], ["M9", 20.360, 104.550],
  ["M9", 63.560, 6.150], ["M9", 63.560, 10.150], ["M9", 63.560, 14.150], ["M9", 63.560, 18.150],
  ["M9", 63.560, 49.350], ["M9", 63.560, 53.350], ["M9", 63.560, 57.350], ["M9", 63.560, 61.350],
  ["M9", 63.560, 92.550], ["M9", 63.560, 96.550], ["M9", 63.560, 100.550], ["M9", 63.560, 104.550],
  ["M9", 106.760, 6.150], ["M9", 106.760, 10.150], ["M9", 106.760, 14.150], ["M9", 106.760, 18.150],
  ["M9", 106.760, 49.350], ["M9", 106.760, 53.350], ["M9", 106.760, 57.350], ["M9", 106.760, 61.350],
  ["M9", 106.760, 92.550], ["M9", 106.760, 96.550], ["M9", 106.760, 100.550], ["M9", 106.760, 104.550],
  ["M9", 149.960, 6.150], ["M9", 149.960, 10.150], ["M9", 149.960, 14.150], ["M9", 149.960, 18.150],
  ["M9", 149.960, 49.350], ["M9", 149.960, 53.350], ["M9", 149.960, 57.350], ["M9", 149.960, 61.350],
  ["M9", 149.960, 92.550], ["M9", 149.960, 96.550], ["M9", 149.960, 100.550], ["M9", 149.960, 104.550],
  ["M9", 193.160, 6.150], ["M9", 193.160, 10.150], ["M9", 193.160, 14.150], ["M9", 193.160, 18.150],
  ["M9", 193.160, 49.350], ["M9", 193.160, 53.350], ["M9", 193.160, 57.350], ["M9", 193.160, 61.350],
  ["M9", 193.160, 92.550], ["M9", 193.160, 96.550], ["M9", 193.160, 100.550], ["M9", 193.160, 104.550],
  ["M9", 236.360, 6.150], ["M9", 236.360, 10.150], ["M9", 236.360, 14.150], ["M9", 236.360, 18.150],
  ["M9", 236.360, 49.350], ["M9", 236.360, 53.350], ["M9", 236.360, 57.350], ["M9", 236.360, 61.350],
  ["M9", 236.360, 92.550], ["M9", 236.360, 96.550], ["M9", 236.360, 100.550], ["M9", 236.360, 104.550],
  ["M9", 279.560, 6.150], ["M9", 279.560, 10.150], ["M9", 279.560, 14.150], ["M9", 279.560, 18.150],
  ["M9", 279.560, 49.350], ["M9", 279.560, 53.350], ["M9", 279.560, 57.350], ["M9", 279.560, 61.350],
  ["M9", 279.560, 92.550], ["M9", 279.560, 96.550], ["M9", 279.560, 100.550], ["M9", 279.560, 104.550],
  ["M9", 322.760, 6.150], ["M9", 322.760, 10.150], ["M9", 322.760, 14.150], ["M9", 322.760, 18.150],
  ["M9", 322.760, 49.350], ["M9", 322.760, 53.350], ["M9", 322.760, 57.350], ["M9", 322.760, 61.350],
  ["M9", 322.760, 92.550], ["M9", 322.760, 96.550], ["M9", 322.760, 100.550], ["M9", 322.760, 104.550],
  ["M9", 365.960, 6.150], ["M9", 365.960, 10.150], ["M9", 365.960, 14.150], ["M9", 365.960, 18.150],
  ["M9", 365.960, 49.350], ["M9", 365.960, 53.350], ["M9", 365.960, 57.350], ["M9", 365.960, 61.350],
  ["M9", 365.960, 92.550], ["M9", 365.960, 96.550], ["M9", 365.960, 100.550], ["M9", 365.960, 104.550],
  ["M9", 409.160, 6.150], ["M9", 409.160, 10.150], ["M9", 409.160, 14.150], ["M9", 409.160, 18.150],
  ["M9", 409.160, 49.350], ["M9", 409.160, 53.350], ["M9", 409.160, 57.350], ["M9", 409.160, 61.350],
  ["M9", 409.160, 92.550], ["M9", 409.160, 96.550], ["M9", 409.160, 100.550], ["M9", 409.160, 104.550],
  ["M9", 452.360, 6.150], ["M9", 452.360, 10.150], ["M9", 452.360, 14.150], ["M9", 452.360, 18.150],
  ["M9", 452.360, 49.350], ["M9", 452.360, 53.350], ["M9", 452.360, 57.350], ["M9", 452.360, 61.350],
  ["M9", 452.360, 92.550], ["M9", 452.360, 96.550], ["M9", 452.360, 100.550], ["M9", 452.360, 104.550],
]
sources.VSS = [
  ["M9", 25.760, 27.750], ["M9", 25.760, 31.750], ["M9", 25.760, 35.750], ["M9", 25.760, 39.750],
  ["M9", 25.760, 70.950], ["M9", 25.760, 74.950], ["M9", 25.760, 78.950], ["M9", 25.760, 82.950],
  ["M9", 25.760, 114.150], ["M9", 25.760, 118.150], ["M9", 25.760, 122.150], ["M9", 25.760, 126.150],
  ["M9", 68.960, 27.750], ["M9", 68.960, 31.750], ["M9", 68.960, 35.750], ["M9", 68.960, 39.750],
  ["M9", 68.960, 70.950], ["M9", 68.960, 74.950], ["M9", 68.960, 78.950], ["M9", 68.960, 82.950],
  ["M9", 68.960, 114.150], ["M9", 68.960, 118.150], ["M9", 68.960, 122.150], ["M9", 68.960, 126.150],
  ["M9", 112.160, 27.750], ["M9", 112.160, 31.750], ["M9", 112.160, 35.750], ["M9", 112.160, 39.750],
  ["M9", 112.160, 70.950], ["M9", 112.160, 74.950], ["M9", 112.160, 78.950], ["M9", 112.160, 82.950],
  ["M9", 112.160, 114.150], ["M9", 112.160, 118.150], ["M9", 112.160, 122.150], ["M9", 112.160, 126.150],
  ["M9", 155.360, 27.750], ["M9", 155.360, 31.750], ["M9", 155.360, 35.750], ["M9", 155.360, 39.750],
  ["M9", 155.360, 70.950], ["M9", 155.360, 74.950], ["M9", 155.360, 78.950], ["M9", 155.360, 82.950],
  ["M9", 155.360, 114.150], ["M9", 155.360, 118.150], ["M9", 155.360, 122.150], ["M9", 155.360, 126.150],
  ["M9", 198.560, 27.750], ["M9", 198.560, 31.750], ["M9", 198.560, 35.750], ["M9", 198.560, 39.750],
  ["M9", 198.560, 70.950], ["M9", 198.560, 74.950], ["M9", 198.560, 78.950], ["M9", 198.560, 82.950],
  ["M9", 198.560, 114.150], ["M9", 198.560, 118.150], ["M9", 198.560, 122.150], ["M9", 198.560, 126.150],
  ["M9", 241.760, 27.750], ["M9", 241.760, 31.750], ["M9", 241.760, 35.750], ["M9", 241.760, 39.750],
  ["M9", 241.760, 70.950], ["M9", 241.760, 74.950], ["M9", 241.760, 78.950], ["M9", 241.760, 82.950],
  ["M9", 241.760, 114.150], ["M9", 241.760, 118.150], ["M9", 241.760, 122.150], ["M9", 241.760, 126.150],
  ["M9", 284.960, 27.750], ["M9", 284.960, 31.750], ["M9", 284.960, 35.750], ["M9", 284.960, 39.750],
  ["M9", 284.960, 70.950], ["M9", 284.960, 74.950], ["M9", 284.960, 78.950], ["M9", 284.960, 82.950],
  ["M9", 284.960, 114.150], ["M9", 284.960, 118.150], ["M9", 284.960, 122.150], ["M9", 284.960, 126.150],
  ["M9", 328.160, 27.750], ["M9", 328.160, 31.750], ["M9", 328.160, 35.750], ["M9", 328.160, 39.750],
  ["M9", 328.160, 70.950], ["M9", 328.160, 74.950], ["M9", 328.160, 78.950], ["M9", 328.160, 82.950],
  ["M9", 328.160, 114.150], ["M9", 328.160, 118.150], ["M9", 328.160, 122.150], ["M9", 328.160, 126.150],
  ["M9", 371.360, 27.750], ["M9", 371.360, 31.750], ["M9", 371.360, 35.750], ["M9", 371.360, 39.750],
  ["M9", 371.360, 70.950], ["M9", 371.360, 74.950], ["M9", 371.360, 78.950], ["M9", 371.360, 82.950],
  ["M9", 371.360, 114.150], ["M9", 371.360, 118.150], ["M9", 371.360, 122.150], ["M9", 371.360, 126.150],
  ["M9", 414.560, 27.750], ["M9", 414.560, 31.750], ["M9", 414.560, 35.750], ["M9", 414.560, 39.750],
  ["M9", 414.560, 70.950], ["M9", 414.560, 74.950], ["M9", 414.560, 78.950], ["M9", 414.560, 82.950],
  ["M9", 414.560, 114.150], ["M9", 414.560, 118.150], ["M9", 414.560, 122.150], ["M9", 414.560, 126.150],
  ["M9", 457.760, 27.750], ["M9", 457.760, 31.750], ["M9", 457.760, 35.750], ["M9", 457.760, 39.750],
  ["M9", 457.760, 70.950], ["M9", 457.760, 74.950], ["M9", 457.760, 78.950], ["M9", 457.760, 82.950],
  ["M9", 457.760, 114.150], ["M9", 457.760, 118.150], ["M9", 457.760, 122.150], ["M9", 457.760, 126.150],
]
