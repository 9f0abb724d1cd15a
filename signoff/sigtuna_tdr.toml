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
scheme = "other"
from   = ["u_lane*.scan_out"]
to     = ["scan_out"]
reason = "partition scan outputs, tied off in the RTL and driven after insertion by the last flop of a chain on the same clock as its top pin"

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
# two strap pitches and the largest such grid within a 50 um bump pitch. The
# VSS bumps sit 10.8 um east of and 21.6 um above the VDD bumps. Each bump
# feeds its strap at points one strap width apart under the pad.
# scripts/bump_sources.tcl writes the lists from the routed top.
[power]
sources.VDD = [
  ["M9", 16.960, 4.950], ["M9", 16.960, 6.550], ["M9", 16.960, 8.150], ["M9", 16.960, 9.750],
  ["M9", 16.960, 11.350], ["M9", 16.960, 12.950], ["M9", 16.960, 14.550], ["M9", 16.960, 16.150],
  ["M9", 16.960, 17.750], ["M9", 16.960, 19.350], ["M9", 16.960, 48.150], ["M9", 16.960, 49.750],
  ["M9", 16.960, 51.350], ["M9", 16.960, 52.950], ["M9", 16.960, 54.550], ["M9", 16.960, 56.150],
  ["M9", 16.960, 57.750], ["M9", 16.960, 59.350], ["M9", 16.960, 60.950], ["M9", 16.960, 62.550],
  ["M9", 16.960, 91.350], ["M9", 16.960, 92.950], ["M9", 16.960, 94.550], ["M9", 16.960, 96.150],
  ["M9", 16.960, 97.750], ["M9", 16.960, 99.350], ["M9", 16.960, 100.950], ["M9", 16.960, 102.550],
  ["M9", 16.960, 104.150], ["M9", 16.960, 105.750], ["M9", 60.160, 4.950], ["M9", 60.160, 6.550],
  ["M9", 60.160, 8.150], ["M9", 60.160, 9.750], ["M9", 60.160, 11.350], ["M9", 60.160, 12.950],
  ["M9", 60.160, 14.550], ["M9", 60.160, 16.150], ["M9", 60.160, 17.750], ["M9", 60.160, 19.350],
  ["M9", 60.160, 48.150], ["M9", 60.160, 49.750], ["M9", 60.160, 51.350], ["M9", 60.160, 52.950],
  ["M9", 60.160, 54.550], ["M9", 60.160, 56.150], ["M9", 60.160, 57.750], ["M9", 60.160, 59.350],
  ["M9", 60.160, 60.950], ["M9", 60.160, 62.550], ["M9", 60.160, 91.350], ["M9", 60.160, 92.950],
  ["M9", 60.160, 94.550], ["M9", 60.160, 96.150], ["M9", 60.160, 97.750], ["M9", 60.160, 99.350],
  ["M9", 60.160, 100.950], ["M9", 60.160, 102.550], ["M9", 60.160, 104.150], ["M9", 60.160, 105.750],
  ["M9", 103.360, 4.950], ["M9", 103.360, 6.550], ["M9", 103.360, 8.150], ["M9", 103.360, 9.750],
  ["M9", 103.360, 11.350], ["M9", 103.360, 12.950], ["M9", 103.360, 14.550], ["M9", 103.360, 16.150],
  ["M9", 103.360, 17.750], ["M9", 103.360, 19.350], ["M9", 103.360, 48.150], ["M9", 103.360, 49.750],
  ["M9", 103.360, 51.350], ["M9", 103.360, 52.950], ["M9", 103.360, 54.550], ["M9", 103.360, 56.150],
  ["M9", 103.360, 57.750], ["M9", 103.360, 59.350], ["M9", 103.360, 60.950], ["M9", 103.360, 62.550],
  ["M9", 103.360, 91.350], ["M9", 103.360, 92.950], ["M9", 103.360, 94.550], ["M9", 103.360, 96.150],
  ["M9", 103.360, 97.750], ["M9", 103.360, 99.350], ["M9", 103.360, 100.950], ["M9", 103.360, 102.550],
  ["M9", 103.360, 104.150], ["M9", 103.360, 105.750], ["M9", 146.560, 4.950], ["M9", 146.560, 6.550],
  ["M9", 146.560, 8.150], ["M9", 146.560, 9.750], ["M9", 146.560, 11.350], ["M9", 146.560, 12.950],
  ["M9", 146.560, 14.550], ["M9", 146.560, 16.150], ["M9", 146.560, 17.750], ["M9", 146.560, 19.350],
  ["M9", 146.560, 48.150], ["M9", 146.560, 49.750], ["M9", 146.560, 51.350], ["M9", 146.560, 52.950],
  ["M9", 146.560, 54.550], ["M9", 146.560, 56.150], ["M9", 146.560, 57.750], ["M9", 146.560, 59.350],
  ["M9", 146.560, 60.950], ["M9", 146.560, 62.550], ["M9", 146.560, 91.350], ["M9", 146.560, 92.950],
  ["M9", 146.560, 94.550], ["M9", 146.560, 96.150], ["M9", 146.560, 97.750], ["M9", 146.560, 99.350],
  ["M9", 146.560, 100.950], ["M9", 146.560, 102.550], ["M9", 146.560, 104.150], ["M9", 146.560, 105.750],
  ["M9", 189.760, 4.950], ["M9", 189.760, 6.550], ["M9", 189.760, 8.150], ["M9", 189.760, 9.750],
  ["M9", 189.760, 11.350], ["M9", 189.760, 12.950], ["M9", 189.760, 14.550], ["M9", 189.760, 16.150],
  ["M9", 189.760, 17.750], ["M9", 189.760, 19.350], ["M9", 189.760, 48.150], ["M9", 189.760, 49.750],
  ["M9", 189.760, 51.350], ["M9", 189.760, 52.950], ["M9", 189.760, 54.550], ["M9", 189.760, 56.150],
  ["M9", 189.760, 57.750], ["M9", 189.760, 59.350], ["M9", 189.760, 60.950], ["M9", 189.760, 62.550],
  ["M9", 189.760, 91.350], ["M9", 189.760, 92.950], ["M9", 189.760, 94.550], ["M9", 189.760, 96.150],
  ["M9", 189.760, 97.750], ["M9", 189.760, 99.350], ["M9", 189.760, 100.950], ["M9", 189.760, 102.550],
  ["M9", 189.760, 104.150], ["M9", 189.760, 105.750], ["M9", 232.960, 4.950], ["M9", 232.960, 6.550],
  ["M9", 232.960, 8.150], ["M9", 232.960, 9.750], ["M9", 232.960, 11.350], ["M9", 232.960, 12.950],
  ["M9", 232.960, 14.550], ["M9", 232.960, 16.150], ["M9", 232.960, 17.750], ["M9", 232.960, 19.350],
  ["M9", 232.960, 48.150], ["M9", 232.960, 49.750], ["M9", 232.960, 51.350], ["M9", 232.960, 52.950],
  ["M9", 232.960, 54.550], ["M9", 232.960, 56.150], ["M9", 232.960, 57.750], ["M9", 232.960, 59.350],
  ["M9", 232.960, 60.950], ["M9", 232.960, 62.550], ["M9", 232.960, 91.350], ["M9", 232.960, 92.950],
  ["M9", 232.960, 94.550], ["M9", 232.960, 96.150], ["M9", 232.960, 97.750], ["M9", 232.960, 99.350],
  ["M9", 232.960, 100.950], ["M9", 232.960, 102.550], ["M9", 232.960, 104.150], ["M9", 232.960, 105.750],
  ["M9", 276.160, 4.950], ["M9", 276.160, 6.550], ["M9", 276.160, 8.150], ["M9", 276.160, 9.750],
  ["M9", 276.160, 11.350], ["M9", 276.160, 12.950], ["M9", 276.160, 14.550], ["M9", 276.160, 16.150],
  ["M9", 276.160, 17.750], ["M9", 276.160, 19.350], ["M9", 276.160, 48.150], ["M9", 276.160, 49.750],
  ["M9", 276.160, 51.350], ["M9", 276.160, 52.950], ["M9", 276.160, 54.550], ["M9", 276.160, 56.150],
  ["M9", 276.160, 57.750], ["M9", 276.160, 59.350], ["M9", 276.160, 60.950], ["M9", 276.160, 62.550],
  ["M9", 276.160, 91.350], ["M9", 276.160, 92.950], ["M9", 276.160, 94.550], ["M9", 276.160, 96.150],
  ["M9", 276.160, 97.750], ["M9", 276.160, 99.350], ["M9", 276.160, 100.950], ["M9", 276.160, 102.550],
  ["M9", 276.160, 104.150], ["M9", 276.160, 105.750], ["M9", 319.360, 4.950], ["M9", 319.360, 6.550],
  ["M9", 319.360, 8.150], ["M9", 319.360, 9.750], ["M9", 319.360, 11.350], ["M9", 319.360, 12.950],
  ["M9", 319.360, 14.550], ["M9", 319.360, 16.150], ["M9", 319.360, 17.750], ["M9", 319.360, 19.350],
  ["M9", 319.360, 48.150], ["M9", 319.360, 49.750], ["M9", 319.360, 51.350], ["M9", 319.360, 52.950],
  ["M9", 319.360, 54.550], ["M9", 319.360, 56.150], ["M9", 319.360, 57.750], ["M9", 319.360, 59.350],
  ["M9", 319.360, 60.950], ["M9", 319.360, 62.550], ["M9", 319.360, 91.350], ["M9", 319.360, 92.950],
  ["M9", 319.360, 94.550], ["M9", 319.360, 96.150], ["M9", 319.360, 97.750], ["M9", 319.360, 99.350],
  ["M9", 319.360, 100.950], ["M9", 319.360, 102.550], ["M9", 319.360, 104.150], ["M9", 319.360, 105.750],
  ["M9", 362.560, 4.950], ["M9", 362.560, 6.550], ["M9", 362.560, 8.150], ["M9", 362.560, 9.750],
  ["M9", 362.560, 11.350], ["M9", 362.560, 12.950], ["M9", 362.560, 14.550], ["M9", 362.560, 16.150],
  ["M9", 362.560, 17.750], ["M9", 362.560, 19.350], ["M9", 362.560, 48.150], ["M9", 362.560, 49.750],
  ["M9", 362.560, 51.350], ["M9", 362.560, 52.950], ["M9", 362.560, 54.550], ["M9", 362.560, 56.150],
  ["M9", 362.560, 57.750], ["M9", 362.560, 59.350], ["M9", 362.560, 60.950], ["M9", 362.560, 62.550],
  ["M9", 362.560, 91.350], ["M9", 362.560, 92.950], ["M9", 362.560, 94.550], ["M9", 362.560, 96.150],
  ["M9", 362.560, 97.750], ["M9", 362.560, 99.350], ["M9", 362.560, 100.950], ["M9", 362.560, 102.550],
  ["M9", 362.560, 104.150], ["M9", 362.560, 105.750], ["M9", 405.760, 4.950], ["M9", 405.760, 6.550],
  ["M9", 405.760, 8.150], ["M9", 405.760, 9.750], ["M9", 405.760, 11.350], ["M9", 405.760, 12.950],
  ["M9", 405.760, 14.550], ["M9", 405.760, 16.150], ["M9", 405.760, 17.750], ["M9", 405.760, 19.350],
  ["M9", 405.760, 48.150], ["M9", 405.760, 49.750], ["M9", 405.760, 51.350], ["M9", 405.760, 52.950],
  ["M9", 405.760, 54.550], ["M9", 405.760, 56.150], ["M9", 405.760, 57.750], ["M9", 405.760, 59.350],
  ["M9", 405.760, 60.950], ["M9", 405.760, 62.550], ["M9", 405.760, 91.350], ["M9", 405.760, 92.950],
  ["M9", 405.760, 94.550], ["M9", 405.760, 96.150], ["M9", 405.760, 97.750], ["M9", 405.760, 99.350],
  ["M9", 405.760, 100.950], ["M9", 405.760, 102.550], ["M9", 405.760, 104.150], ["M9", 405.760, 105.750],
  ["M9", 448.960, 4.950], ["M9", 448.960, 6.550], ["M9", 448.960, 8.150], ["M9", 448.960, 9.750],
  ["M9", 448.960, 11.350], ["M9", 448.960, 12.950], ["M9", 448.960, 14.550], ["M9", 448.960, 16.150],
  ["M9", 448.960, 17.750], ["M9", 448.960, 19.350], ["M9", 448.960, 48.150], ["M9", 448.960, 49.750],
  ["M9", 448.960, 51.350], ["M9", 448.960, 52.950], ["M9", 448.960, 54.550], ["M9", 448.960, 56.150],
  ["M9", 448.960, 57.750], ["M9", 448.960, 59.350], ["M9", 448.960, 60.950], ["M9", 448.960, 62.550],
  ["M9", 448.960, 91.350], ["M9", 448.960, 92.950], ["M9", 448.960, 94.550], ["M9", 448.960, 96.150],
  ["M9", 448.960, 97.750], ["M9", 448.960, 99.350], ["M9", 448.960, 100.950], ["M9", 448.960, 102.550],
  ["M9", 448.960, 104.150], ["M9", 448.960, 105.750],
]
sources.VSS = [
  ["M9", 27.760, 26.550], ["M9", 27.760, 28.150], ["M9", 27.760, 29.750], ["M9", 27.760, 31.350],
  ["M9", 27.760, 32.950], ["M9", 27.760, 34.550], ["M9", 27.760, 36.150], ["M9", 27.760, 37.750],
  ["M9", 27.760, 39.350], ["M9", 27.760, 40.950], ["M9", 27.760, 69.750], ["M9", 27.760, 71.350],
  ["M9", 27.760, 72.950], ["M9", 27.760, 74.550], ["M9", 27.760, 76.150], ["M9", 27.760, 77.750],
  ["M9", 27.760, 79.350], ["M9", 27.760, 80.950], ["M9", 27.760, 82.550], ["M9", 27.760, 84.150],
  ["M9", 27.760, 112.950], ["M9", 27.760, 114.550], ["M9", 27.760, 116.150], ["M9", 27.760, 117.750],
  ["M9", 27.760, 119.350], ["M9", 27.760, 120.950], ["M9", 27.760, 122.550], ["M9", 27.760, 124.150],
  ["M9", 27.760, 125.750], ["M9", 27.760, 127.350], ["M9", 70.960, 26.550], ["M9", 70.960, 28.150],
  ["M9", 70.960, 29.750], ["M9", 70.960, 31.350], ["M9", 70.960, 32.950], ["M9", 70.960, 34.550],
  ["M9", 70.960, 36.150], ["M9", 70.960, 37.750], ["M9", 70.960, 39.350], ["M9", 70.960, 40.950],
  ["M9", 70.960, 69.750], ["M9", 70.960, 71.350], ["M9", 70.960, 72.950], ["M9", 70.960, 74.550],
  ["M9", 70.960, 76.150], ["M9", 70.960, 77.750], ["M9", 70.960, 79.350], ["M9", 70.960, 80.950],
  ["M9", 70.960, 82.550], ["M9", 70.960, 84.150], ["M9", 70.960, 112.950], ["M9", 70.960, 114.550],
  ["M9", 70.960, 116.150], ["M9", 70.960, 117.750], ["M9", 70.960, 119.350], ["M9", 70.960, 120.950],
  ["M9", 70.960, 122.550], ["M9", 70.960, 124.150], ["M9", 70.960, 125.750], ["M9", 70.960, 127.350],
  ["M9", 114.160, 26.550], ["M9", 114.160, 28.150], ["M9", 114.160, 29.750], ["M9", 114.160, 31.350],
  ["M9", 114.160, 32.950], ["M9", 114.160, 34.550], ["M9", 114.160, 36.150], ["M9", 114.160, 37.750],
  ["M9", 114.160, 39.350], ["M9", 114.160, 40.950], ["M9", 114.160, 69.750], ["M9", 114.160, 71.350],
  ["M9", 114.160, 72.950], ["M9", 114.160, 74.550], ["M9", 114.160, 76.150], ["M9", 114.160, 77.750],
  ["M9", 114.160, 79.350], ["M9", 114.160, 80.950], ["M9", 114.160, 82.550], ["M9", 114.160, 84.150],
  ["M9", 114.160, 112.950], ["M9", 114.160, 114.550], ["M9", 114.160, 116.150], ["M9", 114.160, 117.750],
  ["M9", 114.160, 119.350], ["M9", 114.160, 120.950], ["M9", 114.160, 122.550], ["M9", 114.160, 124.150],
  ["M9", 114.160, 125.750], ["M9", 114.160, 127.350], ["M9", 157.360, 26.550], ["M9", 157.360, 28.150],
  ["M9", 157.360, 29.750], ["M9", 157.360, 31.350], ["M9", 157.360, 32.950], ["M9", 157.360, 34.550],
  ["M9", 157.360, 36.150], ["M9", 157.360, 37.750], ["M9", 157.360, 39.350], ["M9", 157.360, 40.950],
  ["M9", 157.360, 69.750], ["M9", 157.360, 71.350], ["M9", 157.360, 72.950], ["M9", 157.360, 74.550],
  ["M9", 157.360, 76.150], ["M9", 157.360, 77.750], ["M9", 157.360, 79.350], ["M9", 157.360, 80.950],
  ["M9", 157.360, 82.550], ["M9", 157.360, 84.150], ["M9", 157.360, 112.950], ["M9", 157.360, 114.550],
  ["M9", 157.360, 116.150], ["M9", 157.360, 117.750], ["M9", 157.360, 119.350], ["M9", 157.360, 120.950],
  ["M9", 157.360, 122.550], ["M9", 157.360, 124.150], ["M9", 157.360, 125.750], ["M9", 157.360, 127.350],
  ["M9", 200.560, 26.550], ["M9", 200.560, 28.150], ["M9", 200.560, 29.750], ["M9", 200.560, 31.350],
  ["M9", 200.560, 32.950], ["M9", 200.560, 34.550], ["M9", 200.560, 36.150], ["M9", 200.560, 37.750],
  ["M9", 200.560, 39.350], ["M9", 200.560, 40.950], ["M9", 200.560, 69.750], ["M9", 200.560, 71.350],
  ["M9", 200.560, 72.950], ["M9", 200.560, 74.550], ["M9", 200.560, 76.150], ["M9", 200.560, 77.750],
  ["M9", 200.560, 79.350], ["M9", 200.560, 80.950], ["M9", 200.560, 82.550], ["M9", 200.560, 84.150],
  ["M9", 200.560, 112.950], ["M9", 200.560, 114.550], ["M9", 200.560, 116.150], ["M9", 200.560, 117.750],
  ["M9", 200.560, 119.350], ["M9", 200.560, 120.950], ["M9", 200.560, 122.550], ["M9", 200.560, 124.150],
  ["M9", 200.560, 125.750], ["M9", 200.560, 127.350], ["M9", 243.760, 26.550], ["M9", 243.760, 28.150],
  ["M9", 243.760, 29.750], ["M9", 243.760, 31.350], ["M9", 243.760, 32.950], ["M9", 243.760, 34.550],
  ["M9", 243.760, 36.150], ["M9", 243.760, 37.750], ["M9", 243.760, 39.350], ["M9", 243.760, 40.950],
  ["M9", 243.760, 69.750], ["M9", 243.760, 71.350], ["M9", 243.760, 72.950], ["M9", 243.760, 74.550],
  ["M9", 243.760, 76.150], ["M9", 243.760, 77.750], ["M9", 243.760, 79.350], ["M9", 243.760, 80.950],
  ["M9", 243.760, 82.550], ["M9", 243.760, 84.150], ["M9", 243.760, 112.950], ["M9", 243.760, 114.550],
  ["M9", 243.760, 116.150], ["M9", 243.760, 117.750], ["M9", 243.760, 119.350], ["M9", 243.760, 120.950],
  ["M9", 243.760, 122.550], ["M9", 243.760, 124.150], ["M9", 243.760, 125.750], ["M9", 243.760, 127.350],
  ["M9", 286.960, 26.550], ["M9", 286.960, 28.150], ["M9", 286.960, 29.750], ["M9", 286.960, 31.350],
  ["M9", 286.960, 32.950], ["M9", 286.960, 34.550], ["M9", 286.960, 36.150], ["M9", 286.960, 37.750],
  ["M9", 286.960, 39.350], ["M9", 286.960, 40.950], ["M9", 286.960, 69.750], ["M9", 286.960, 71.350],
  ["M9", 286.960, 72.950], ["M9", 286.960, 74.550], ["M9", 286.960, 76.150], ["M9", 286.960, 77.750],
  ["M9", 286.960, 79.350], ["M9", 286.960, 80.950], ["M9", 286.960, 82.550], ["M9", 286.960, 84.150],
  ["M9", 286.960, 112.950], ["M9", 286.960, 114.550], ["M9", 286.960, 116.150], ["M9", 286.960, 117.750],
  ["M9", 286.960, 119.350], ["M9", 286.960, 120.950], ["M9", 286.960, 122.550], ["M9", 286.960, 124.150],
  ["M9", 286.960, 125.750], ["M9", 286.960, 127.350], ["M9", 330.160, 26.550], ["M9", 330.160, 28.150],
  ["M9", 330.160, 29.750], ["M9", 330.160, 31.350], ["M9", 330.160, 32.950], ["M9", 330.160, 34.550],
  ["M9", 330.160, 36.150], ["M9", 330.160, 37.750], ["M9", 330.160, 39.350], ["M9", 330.160, 40.950],
  ["M9", 330.160, 69.750], ["M9", 330.160, 71.350], ["M9", 330.160, 72.950], ["M9", 330.160, 74.550],
  ["M9", 330.160, 76.150], ["M9", 330.160, 77.750], ["M9", 330.160, 79.350], ["M9", 330.160, 80.950],
  ["M9", 330.160, 82.550], ["M9", 330.160, 84.150], ["M9", 330.160, 112.950], ["M9", 330.160, 114.550],
  ["M9", 330.160, 116.150], ["M9", 330.160, 117.750], ["M9", 330.160, 119.350], ["M9", 330.160, 120.950],
  ["M9", 330.160, 122.550], ["M9", 330.160, 124.150], ["M9", 330.160, 125.750], ["M9", 330.160, 127.350],
  ["M9", 373.360, 26.550], ["M9", 373.360, 28.150], ["M9", 373.360, 29.750], ["M9", 373.360, 31.350],
  ["M9", 373.360, 32.950], ["M9", 373.360, 34.550], ["M9", 373.360, 36.150], ["M9", 373.360, 37.750],
  ["M9", 373.360, 39.350], ["M9", 373.360, 40.950], ["M9", 373.360, 69.750], ["M9", 373.360, 71.350],
  ["M9", 373.360, 72.950], ["M9", 373.360, 74.550], ["M9", 373.360, 76.150], ["M9", 373.360, 77.750],
  ["M9", 373.360, 79.350], ["M9", 373.360, 80.950], ["M9", 373.360, 82.550], ["M9", 373.360, 84.150],
  ["M9", 373.360, 112.950], ["M9", 373.360, 114.550], ["M9", 373.360, 116.150], ["M9", 373.360, 117.750],
  ["M9", 373.360, 119.350], ["M9", 373.360, 120.950], ["M9", 373.360, 122.550], ["M9", 373.360, 124.150],
  ["M9", 373.360, 125.750], ["M9", 373.360, 127.350], ["M9", 416.560, 26.550], ["M9", 416.560, 28.150],
  ["M9", 416.560, 29.750], ["M9", 416.560, 31.350], ["M9", 416.560, 32.950], ["M9", 416.560, 34.550],
  ["M9", 416.560, 36.150], ["M9", 416.560, 37.750], ["M9", 416.560, 39.350], ["M9", 416.560, 40.950],
  ["M9", 416.560, 69.750], ["M9", 416.560, 71.350], ["M9", 416.560, 72.950], ["M9", 416.560, 74.550],
  ["M9", 416.560, 76.150], ["M9", 416.560, 77.750], ["M9", 416.560, 79.350], ["M9", 416.560, 80.950],
  ["M9", 416.560, 82.550], ["M9", 416.560, 84.150], ["M9", 416.560, 112.950], ["M9", 416.560, 114.550],
  ["M9", 416.560, 116.150], ["M9", 416.560, 117.750], ["M9", 416.560, 119.350], ["M9", 416.560, 120.950],
  ["M9", 416.560, 122.550], ["M9", 416.560, 124.150], ["M9", 416.560, 125.750], ["M9", 416.560, 127.350],
  ["M9", 459.760, 26.550], ["M9", 459.760, 28.150], ["M9", 459.760, 29.750], ["M9", 459.760, 31.350],
  ["M9", 459.760, 32.950], ["M9", 459.760, 34.550], ["M9", 459.760, 36.150], ["M9", 459.760, 37.750],
  ["M9", 459.760, 39.350], ["M9", 459.760, 40.950], ["M9", 459.760, 69.750], ["M9", 459.760, 71.350],
  ["M9", 459.760, 72.950], ["M9", 459.760, 74.550], ["M9", 459.760, 76.150], ["M9", 459.760, 77.750],
  ["M9", 459.760, 79.350], ["M9", 459.760, 80.950], ["M9", 459.760, 82.550], ["M9", 459.760, 84.150],
  ["M9", 459.760, 112.950], ["M9", 459.760, 114.550], ["M9", 459.760, 116.150], ["M9", 459.760, 117.750],
  ["M9", 459.760, 119.350], ["M9", 459.760, 120.950], ["M9", 459.760, 122.550], ["M9", 459.760, 124.150],
  ["M9", 459.760, 125.750], ["M9", 459.760, 127.350],
]
