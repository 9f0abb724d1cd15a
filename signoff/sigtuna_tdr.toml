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
# scripts/bump_sources.tcl writes the lists from the routed top (PITCH=25).
[power]
sources.VDD = [
  ["M9", 20.360, 11.550], ["M9", 20.360, 15.550], ["M9", 20.360, 19.550], ["M9", 20.360, 23.550],
  ["M9", 20.360, 33.150], ["M9", 20.360, 37.150], ["M9", 20.360, 41.150], ["M9", 20.360, 45.150],
  ["M9", 20.360, 54.750], ["M9", 20.360, 58.750], ["M9", 20.360, 62.750], ["M9", 20.360, 66.750],
  ["M9", 20.360, 76.350], ["M9", 20.360, 80.350], ["M9", 20.360, 84.350], ["M9", 20.360, 88.350],
  ["M9", 20.360, 97.950], ["M9", 20.360, 101.950], ["M9", 20.360, 105.950], ["M9", 20.360, 109.950],
  ["M9", 41.960, 11.550], ["M9", 41.960, 15.550], ["M9", 41.960, 19.550], ["M9", 41.960, 23.550],
  ["M9", 41.960, 33.150], ["M9", 41.960, 37.150], ["M9", 41.960, 41.150], ["M9", 41.960, 45.150],
  ["M9", 41.960, 54.750], ["M9", 41.960, 58.750], ["M9", 41.960, 62.750], ["M9", 41.960, 66.750],
  ["M9", 41.960, 76.350], ["M9", 41.960, 80.350], ["M9", 41.960, 84.350], ["M9", 41.960, 88.350],
  ["M9", 41.960, 97.950], ["M9", 41.960, 101.950], ["M9", 41.960, 105.950], ["M9", 41.960, 109.950],
  ["M9", 63.560, 11.550], ["M9", 63.560, 15.550], ["M9", 63.560, 19.550], ["M9", 63.560, 23.550],
  ["M9", 63.560, 33.150], ["M9", 63.560, 37.150], ["M9", 63.560, 41.150], ["M9", 63.560, 45.150],
  ["M9", 63.560, 54.750], ["M9", 63.560, 58.750], ["M9", 63.560, 62.750], ["M9", 63.560, 66.750],
  ["M9", 63.560, 76.350], ["M9", 63.560, 80.350], ["M9", 63.560, 84.350], ["M9", 63.560, 88.350],
  ["M9", 63.560, 97.950], ["M9", 63.560, 101.950], ["M9", 63.560, 105.950], ["M9", 63.560, 109.950],
  ["M9", 85.160, 11.550], ["M9", 85.160, 15.550], ["M9", 85.160, 19.550], ["M9", 85.160, 23.550],
  ["M9", 85.160, 33.150], ["M9", 85.160, 37.150], ["M9", 85.160, 41.150], ["M9", 85.160, 45.150],
  ["M9", 85.160, 54.750], ["M9", 85.160, 58.750], ["M9", 85.160, 62.750], ["M9", 85.160, 66.750],
  ["M9", 85.160, 76.350], ["M9", 85.160, 80.350], ["M9", 85.160, 84.350], ["M9", 85.160, 88.350],
  ["M9", 85.160, 97.950], ["M9", 85.160, 101.950], ["M9", 85.160, 105.950], ["M9", 85.160, 109.950],
  ["M9", 106.760, 11.550], ["M9", 106.760, 15.550], ["M9", 106.760, 19.550], ["M9", 106.760, 23.550],
  ["M9", 106.760, 33.150], ["M9", 106.760, 37.150], ["M9", 106.760, 41.150], ["M9", 106.760, 45.150],
  ["M9", 106.760, 54.750], ["M9", 106.760, 58.750], ["M9", 106.760, 62.750], ["M9", 106.760, 66.750],
  ["M9", 106.760, 76.350], ["M9", 106.760, 80.350], ["M9", 106.760, 84.350], ["M9", 106.760, 88.350],
  ["M9", 106.760, 97.950], ["M9", 106.760, 101.950], ["M9", 106.760, 105.950], ["M9", 106.760, 109.950],
  ["M9", 128.360, 11.550], ["M9", 128.360, 15.550], ["M9", 128.360, 19.550], ["M9", 128.360, 23.550],
  ["M9", 128.360, 33.150], ["M9", 128.360, 37.150], ["M9", 128.360, 41.150], ["M9", 128.360, 45.150],
  ["M9", 128.360, 54.750], ["M9", 128.360, 58.750], ["M9", 128.360, 62.750], ["M9", 128.360, 66.750],
  ["M9", 128.360, 76.350], ["M9", 128.360, 80.350], ["M9", 128.360, 84.350], ["M9", 128.360, 88.350],
  ["M9", 128.360, 97.950], ["M9", 128.360, 101.950], ["M9", 128.360, 105.950], ["M9", 128.360, 109.950],
  ["M9", 149.960, 11.550], ["M9", 149.960, 15.550], ["M9", 149.960, 19.550], ["M9", 149.960, 23.550],
  ["M9", 149.960, 33.150], ["M9", 149.960, 37.150], ["M9", 149.960, 41.150], ["M9", 149.960, 45.150],
  ["M9", 149.960, 54.750], ["M9", 149.960, 58.750], ["M9", 149.960, 62.750], ["M9", 149.960, 66.750],
  ["M9", 149.960, 76.350], ["M9", 149.960, 80.350], ["M9", 149.960, 84.350], ["M9", 149.960, 88.350],
  ["M9", 149.960, 97.950], ["M9", 149.960, 101.950], ["M9", 149.960, 105.950], ["M9", 149.960, 109.950],
  ["M9", 171.560, 11.550], ["M9", 171.560, 15.550], ["M9", 171.560, 19.550], ["M9", 171.560, 23.550],
  ["M9", 171.560, 33.150], ["M9", 171.560, 37.150], ["M9", 171.560, 41.150], ["M9", 171.560, 45.150],
  ["M9", 171.560, 54.750], ["M9", 171.560, 58.750], ["M9", 171.560, 62.750], ["M9", 171.560, 66.750],
  ["M9", 171.560, 76.350], ["M9", 171.560, 80.350], ["M9", 171.560, 84.350], ["M9", 171.560, 88.350],
  ["M9", 171.560, 97.950], ["M9", 171.560, 101.950], ["M9", 171.560, 105.950], ["M9", 171.560, 109.950],
  ["M9", 193.160, 11.550], ["M9", 193.160, 15.550], ["M9", 193.160, 19.550], ["M9", 193.160, 23.550],
  ["M9", 193.160, 33.150], ["M9", 193.160, 37.150], ["M9", 193.160, 41.150], ["M9", 193.160, 45.150],
  ["M9", 193.160, 54.750], ["M9", 193.160, 58.750], ["M9", 193.160, 62.750], ["M9", 193.160, 66.750],
  ["M9", 193.160, 76.350], ["M9", 193.160, 80.350], ["M9", 193.160, 84.350], ["M9", 193.160, 88.350],
  ["M9", 193.160, 97.950], ["M9", 193.160, 101.950], ["M9", 193.160, 105.950], ["M9", 193.160, 109.950],
  ["M9", 214.760, 11.550], ["M9", 214.760, 15.550], ["M9", 214.760, 19.550], ["M9", 214.760, 23.550],
  ["M9", 214.760, 33.150], ["M9", 214.760, 37.150], ["M9", 214.760, 41.150], ["M9", 214.760, 45.150],
  ["M9", 214.760, 54.750], ["M9", 214.760, 58.750], ["M9", 214.760, 62.750], ["M9", 214.760, 66.750],
  ["M9", 214.760, 76.350], ["M9", 214.760, 80.350], ["M9", 214.760, 84.350], ["M9", 214.760, 88.350],
  ["M9", 214.760, 97.950], ["M9", 214.760, 101.950], ["M9", 214.760, 105.950], ["M9", 214.760, 109.950],
  ["M9", 236.360, 11.550], ["M9", 236.360, 15.550], ["M9", 236.360, 19.550], ["M9", 236.360, 23.550],
  ["M9", 236.360, 33.150], ["M9", 236.360, 37.150], ["M9", 236.360, 41.150], ["M9", 236.360, 45.150],
  ["M9", 236.360, 54.750], ["M9", 236.360, 58.750], ["M9", 236.360, 62.750], ["M9", 236.360, 66.750],
  ["M9", 236.360, 76.350], ["M9", 236.360, 80.350], ["M9", 236.360, 84.350], ["M9", 236.360, 88.350],
  ["M9", 236.360, 97.950], ["M9", 236.360, 101.950], ["M9", 236.360, 105.950], ["M9", 236.360, 109.950],
  ["M9", 257.960, 11.550], ["M9", 257.960, 15.550], ["M9", 257.960, 19.550], ["M9", 257.960, 23.550],
  ["M9", 257.960, 33.150], ["M9", 257.960, 37.150], ["M9", 257.960, 41.150], ["M9", 257.960, 45.150],
  ["M9", 257.960, 54.750], ["M9", 257.960, 58.750], ["M9", 257.960, 62.750], ["M9", 257.960, 66.750],
  ["M9", 257.960, 76.350], ["M9", 257.960, 80.350], ["M9", 257.960, 84.350], ["M9", 257.960, 88.350],
  ["M9", 257.960, 97.950], ["M9", 257.960, 101.950], ["M9", 257.960, 105.950], ["M9", 257.960, 109.950],
  ["M9", 279.560, 11.550], ["M9", 279.560, 15.550], ["M9", 279.560, 19.550], ["M9", 279.560, 23.550],
  ["M9", 279.560, 33.150], ["M9", 279.560, 37.150], ["M9", 279.560, 41.150], ["M9", 279.560, 45.150],
  ["M9", 279.560, 54.750], ["M9", 279.560, 58.750], ["M9", 279.560, 62.750], ["M9", 279.560, 66.750],
  ["M9", 279.560, 76.350], ["M9", 279.560, 80.350], ["M9", 279.560, 84.350], ["M9", 279.560, 88.350],
  ["M9", 279.560, 97.950], ["M9", 279.560, 101.950], ["M9", 279.560, 105.950], ["M9", 279.560, 109.950],
  ["M9", 301.160, 11.550], ["M9", 301.160, 15.550], ["M9", 301.160, 19.550], ["M9", 301.160, 23.550],
  ["M9", 301.160, 33.150], ["M9", 301.160, 37.150], ["M9", 301.160, 41.150], ["M9", 301.160, 45.150],
  ["M9", 301.160, 54.750], ["M9", 301.160, 58.750], ["M9", 301.160, 62.750], ["M9", 301.160, 66.750],
  ["M9", 301.160, 76.350], ["M9", 301.160, 80.350], ["M9", 301.160, 84.350], ["M9", 301.160, 88.350],
  ["M9", 301.160, 97.950], ["M9", 301.160, 101.950], ["M9", 301.160, 105.950], ["M9", 301.160, 109.950],
  ["M9", 322.760, 11.550], ["M9", 322.760, 15.550], ["M9", 322.760, 19.550], ["M9", 322.760, 23.550],
  ["M9", 322.760, 33.150], ["M9", 322.760, 37.150], ["M9", 322.760, 41.150], ["M9", 322.760, 45.150],
  ["M9", 322.760, 54.750], ["M9", 322.760, 58.750], ["M9", 322.760, 62.750], ["M9", 322.760, 66.750],
  ["M9", 322.760, 76.350], ["M9", 322.760, 80.350], ["M9", 322.760, 84.350], ["M9", 322.760, 88.350],
  ["M9", 322.760, 97.950], ["M9", 322.760, 101.950], ["M9", 322.760, 105.950], ["M9", 322.760, 109.950],
  ["M9", 344.360, 11.550], ["M9", 344.360, 15.550], ["M9", 344.360, 19.550], ["M9", 344.360, 23.550],
  ["M9", 344.360, 33.150], ["M9", 344.360, 37.150], ["M9", 344.360, 41.150], ["M9", 344.360, 45.150],
  ["M9", 344.360, 54.750], ["M9", 344.360, 58.750], ["M9", 344.360, 62.750], ["M9", 344.360, 66.750],
  ["M9", 344.360, 76.350], ["M9", 344.360, 80.350], ["M9", 344.360, 84.350], ["M9", 344.360, 88.350],
  ["M9", 344.360, 97.950], ["M9", 344.360, 101.950], ["M9", 344.360, 105.950], ["M9", 344.360, 109.950],
  ["M9", 365.960, 11.550], ["M9", 365.960, 15.550], ["M9", 365.960, 19.550], ["M9", 365.960, 23.550],
  ["M9", 365.960, 33.150], ["M9", 365.960, 37.150], ["M9", 365.960, 41.150], ["M9", 365.960, 45.150],
  ["M9", 365.960, 54.750], ["M9", 365.960, 58.750], ["M9", 365.960, 62.750], ["M9", 365.960, 66.750],
  ["M9", 365.960, 76.350], ["M9", 365.960, 80.350], ["M9", 365.960, 84.350], ["M9", 365.960, 88.350],
  ["M9", 365.960, 97.950], ["M9", 365.960, 101.950], ["M9", 365.960, 105.950], ["M9", 365.960, 109.950],
  ["M9", 387.560, 11.550], ["M9", 387.560, 15.550], ["M9", 387.560, 19.550], ["M9", 387.560, 23.550],
  ["M9", 387.560, 33.150], ["M9", 387.560, 37.150], ["M9", 387.560, 41.150], ["M9", 387.560, 45.150],
  ["M9", 387.560, 54.750], ["M9", 387.560, 58.750], ["M9", 387.560, 62.750], ["M9", 387.560, 66.750],
  ["M9", 387.560, 76.350], ["M9", 387.560, 80.350], ["M9", 387.560, 84.350], ["M9", 387.560, 88.350],
  ["M9", 387.560, 97.950], ["M9", 387.560, 101.950], ["M9", 387.560, 105.950], ["M9", 387.560, 109.950],
  ["M9", 409.160, 11.550], ["M9", 409.160, 15.550], ["M9", 409.160, 19.550], ["M9", 409.160, 23.550],
  ["M9", 409.160, 33.150], ["M9", 409.160, 37.150], ["M9", 409.160, 41.150], ["M9", 409.160, 45.150],
  ["M9", 409.160, 54.750], ["M9", 409.160, 58.750], ["M9", 409.160, 62.750], ["M9", 409.160, 66.750],
  ["M9", 409.160, 76.350], ["M9", 409.160, 80.350], ["M9", 409.160, 84.350], ["M9", 409.160, 88.350],
  ["M9", 409.160, 97.950], ["M9", 409.160, 101.950], ["M9", 409.160, 105.950], ["M9", 409.160, 109.950],
  ["M9", 430.760, 11.550], ["M9", 430.760, 15.550], ["M9", 430.760, 19.550], ["M9", 430.760, 23.550],
  ["M9", 430.760, 33.150], ["M9", 430.760, 37.150], ["M9", 430.760, 41.150], ["M9", 430.760, 45.150],
  ["M9", 430.760, 54.750], ["M9", 430.760, 58.750], ["M9", 430.760, 62.750], ["M9", 430.760, 66.750],
  ["M9", 430.760, 76.350], ["M9", 430.760, 80.350], ["M9", 430.760, 84.350], ["M9", 430.760, 88.350],
  ["M9", 430.760, 97.950], ["M9", 430.760, 101.950], ["M9", 430.760, 105.950], ["M9", 430.760, 109.950],
  ["M9", 452.360, 11.550], ["M9", 452.360, 15.550], ["M9", 452.360, 19.550], ["M9", 452.360, 23.550],
  ["M9", 452.360, 33.150], ["M9", 452.360, 37.150], ["M9", 452.360, 41.150], ["M9", 452.360, 45.150],
  ["M9", 452.360, 54.750], ["M9", 452.360, 58.750], ["M9", 452.360, 62.750], ["M9", 452.360, 66.750],
  ["M9", 452.360, 76.350], ["M9", 452.360, 80.350], ["M9", 452.360, 84.350], ["M9", 452.360, 88.350],
  ["M9", 452.360, 97.950], ["M9", 452.360, 101.950], ["M9", 452.360, 105.950], ["M9", 452.360, 109.950],
]
sources.VSS = [
  ["M9", 25.760, 22.350], ["M9", 25.760, 26.350], ["M9", 25.760, 30.350], ["M9", 25.760, 34.350],
  ["M9", 25.760, 43.950], ["M9", 25.760, 47.950], ["M9", 25.760, 51.950], ["M9", 25.760, 55.950],
  ["M9", 25.760, 65.550], ["M9", 25.760, 69.550], ["M9", 25.760, 73.550], ["M9", 25.760, 77.550],
  ["M9", 25.760, 87.150], ["M9", 25.760, 91.150], ["M9", 25.760, 95.150], ["M9", 25.760, 99.150],
  ["M9", 25.760, 108.750], ["M9", 25.760, 112.750], ["M9", 25.760, 116.750], ["M9", 25.760, 120.750],
  ["M9", 47.360, 22.350], ["M9", 47.360, 26.350], ["M9", 47.360, 30.350], ["M9", 47.360, 34.350],
  ["M9", 47.360, 43.950], ["M9", 47.360, 47.950], ["M9", 47.360, 51.950], ["M9", 47.360, 55.950],
  ["M9", 47.360, 65.550], ["M9", 47.360, 69.550], ["M9", 47.360, 73.550], ["M9", 47.360, 77.550],
  ["M9", 47.360, 87.150], ["M9", 47.360, 91.150], ["M9", 47.360, 95.150], ["M9", 47.360, 99.150],
  ["M9", 47.360, 108.750], ["M9", 47.360, 112.750], ["M9", 47.360, 116.750], ["M9", 47.360, 120.750],
  ["M9", 68.960, 22.350], ["M9", 68.960, 26.350], ["M9", 68.960, 30.350], ["M9", 68.960, 34.350],
  ["M9", 68.960, 43.950], ["M9", 68.960, 47.950], ["M9", 68.960, 51.950], ["M9", 68.960, 55.950],
  ["M9", 68.960, 65.550], ["M9", 68.960, 69.550], ["M9", 68.960, 73.550], ["M9", 68.960, 77.550],
  ["M9", 68.960, 87.150], ["M9", 68.960, 91.150], ["M9", 68.960, 95.150], ["M9", 68.960, 99.150],
  ["M9", 68.960, 108.750], ["M9", 68.960, 112.750], ["M9", 68.960, 116.750], ["M9", 68.960, 120.750],
  ["M9", 90.560, 22.350], ["M9", 90.560, 26.350], ["M9", 90.560, 30.350], ["M9", 90.560, 34.350],
  ["M9", 90.560, 43.950], ["M9", 90.560, 47.950], ["M9", 90.560, 51.950], ["M9", 90.560, 55.950],
  ["M9", 90.560, 65.550], ["M9", 90.560, 69.550], ["M9", 90.560, 73.550], ["M9", 90.560, 77.550],
  ["M9", 90.560, 87.150], ["M9", 90.560, 91.150], ["M9", 90.560, 95.150], ["M9", 90.560, 99.150],
  ["M9", 90.560, 108.750], ["M9", 90.560, 112.750], ["M9", 90.560, 116.750], ["M9", 90.560, 120.750],
  ["M9", 112.160, 22.350], ["M9", 112.160, 26.350], ["M9", 112.160, 30.350], ["M9", 112.160, 34.350],
  ["M9", 112.160, 43.950], ["M9", 112.160, 47.950], ["M9", 112.160, 51.950], ["M9", 112.160, 55.950],
  ["M9", 112.160, 65.550], ["M9", 112.160, 69.550], ["M9", 112.160, 73.550], ["M9", 112.160, 77.550],
  ["M9", 112.160, 87.150], ["M9", 112.160, 91.150], ["M9", 112.160, 95.150], ["M9", 112.160, 99.150],
  ["M9", 112.160, 108.750], ["M9", 112.160, 112.750], ["M9", 112.160, 116.750], ["M9", 112.160, 120.750],
  ["M9", 133.760, 22.350], ["M9", 133.760, 26.350], ["M9", 133.760, 30.350], ["M9", 133.760, 34.350],
  ["M9", 133.760, 43.950], ["M9", 133.760, 47.950], ["M9", 133.760, 51.950], ["M9", 133.760, 55.950],
  ["M9", 133.760, 65.550], ["M9", 133.760, 69.550], ["M9", 133.760, 73.550], ["M9", 133.760, 77.550],
  ["M9", 133.760, 87.150], ["M9", 133.760, 91.150], ["M9", 133.760, 95.150], ["M9", 133.760, 99.150],
  ["M9", 133.760, 108.750], ["M9", 133.760, 112.750], ["M9", 133.760, 116.750], ["M9", 133.760, 120.750],
  ["M9", 155.360, 22.350], ["M9", 155.360, 26.350], ["M9", 155.360, 30.350], ["M9", 155.360, 34.350],
  ["M9", 155.360, 43.950], ["M9", 155.360, 47.950], ["M9", 155.360, 51.950], ["M9", 155.360, 55.950],
  ["M9", 155.360, 65.550], ["M9", 155.360, 69.550], ["M9", 155.360, 73.550], ["M9", 155.360, 77.550],
  ["M9", 155.360, 87.150], ["M9", 155.360, 91.150], ["M9", 155.360, 95.150], ["M9", 155.360, 99.150],
  ["M9", 155.360, 108.750], ["M9", 155.360, 112.750], ["M9", 155.360, 116.750], ["M9", 155.360, 120.750],
  ["M9", 176.960, 22.350], ["M9", 176.960, 26.350], ["M9", 176.960, 30.350], ["M9", 176.960, 34.350],
  ["M9", 176.960, 43.950], ["M9", 176.960, 47.950], ["M9", 176.960, 51.950], ["M9", 176.960, 55.950],
  ["M9", 176.960, 65.550], ["M9", 176.960, 69.550], ["M9", 176.960, 73.550], ["M9", 176.960, 77.550],
  ["M9", 176.960, 87.150], ["M9", 176.960, 91.150], ["M9", 176.960, 95.150], ["M9", 176.960, 99.150],
  ["M9", 176.960, 108.750], ["M9", 176.960, 112.750], ["M9", 176.960, 116.750], ["M9", 176.960, 120.750],
  ["M9", 198.560, 22.350], ["M9", 198.560, 26.350], ["M9", 198.560, 30.350], ["M9", 198.560, 34.350],
  ["M9", 198.560, 43.950], ["M9", 198.560, 47.950], ["M9", 198.560, 51.950], ["M9", 198.560, 55.950],
  ["M9", 198.560, 65.550], ["M9", 198.560, 69.550], ["M9", 198.560, 73.550], ["M9", 198.560, 77.550],
  ["M9", 198.560, 87.150], ["M9", 198.560, 91.150], ["M9", 198.560, 95.150], ["M9", 198.560, 99.150],
  ["M9", 198.560, 108.750], ["M9", 198.560, 112.750], ["M9", 198.560, 116.750], ["M9", 198.560, 120.750],
  ["M9", 220.160, 22.350], ["M9", 220.160, 26.350], ["M9", 220.160, 30.350], ["M9", 220.160, 34.350],
  ["M9", 220.160, 43.950], ["M9", 220.160, 47.950], ["M9", 220.160, 51.950], ["M9", 220.160, 55.950],
  ["M9", 220.160, 65.550], ["M9", 220.160, 69.550], ["M9", 220.160, 73.550], ["M9", 220.160, 77.550],
  ["M9", 220.160, 87.150], ["M9", 220.160, 91.150], ["M9", 220.160, 95.150], ["M9", 220.160, 99.150],
  ["M9", 220.160, 108.750], ["M9", 220.160, 112.750], ["M9", 220.160, 116.750], ["M9", 220.160, 120.750],
  ["M9", 241.760, 22.350], ["M9", 241.760, 26.350], ["M9", 241.760, 30.350], ["M9", 241.760, 34.350],
  ["M9", 241.760, 43.950], ["M9", 241.760, 47.950], ["M9", 241.760, 51.950], ["M9", 241.760, 55.950],
  ["M9", 241.760, 65.550], ["M9", 241.760, 69.550], ["M9", 241.760, 73.550], ["M9", 241.760, 77.550],
  ["M9", 241.760, 87.150], ["M9", 241.760, 91.150], ["M9", 241.760, 95.150], ["M9", 241.760, 99.150],
  ["M9", 241.760, 108.750], ["M9", 241.760, 112.750], ["M9", 241.760, 116.750], ["M9", 241.760, 120.750],
  ["M9", 263.360, 22.350], ["M9", 263.360, 26.350], ["M9", 263.360, 30.350], ["M9", 263.360, 34.350],
  ["M9", 263.360, 43.950], ["M9", 263.360, 47.950], ["M9", 263.360, 51.950], ["M9", 263.360, 55.950],
  ["M9", 263.360, 65.550], ["M9", 263.360, 69.550], ["M9", 263.360, 73.550], ["M9", 263.360, 77.550],
  ["M9", 263.360, 87.150], ["M9", 263.360, 91.150], ["M9", 263.360, 95.150], ["M9", 263.360, 99.150],
  ["M9", 263.360, 108.750], ["M9", 263.360, 112.750], ["M9", 263.360, 116.750], ["M9", 263.360, 120.750],
  ["M9", 284.960, 22.350], ["M9", 284.960, 26.350], ["M9", 284.960, 30.350], ["M9", 284.960, 34.350],
  ["M9", 284.960, 43.950], ["M9", 284.960, 47.950], ["M9", 284.960, 51.950], ["M9", 284.960, 55.950],
  ["M9", 284.960, 65.550], ["M9", 284.960, 69.550], ["M9", 284.960, 73.550], ["M9", 284.960, 77.550],
  ["M9", 284.960, 87.150], ["M9", 284.960, 91.150], ["M9", 284.960, 95.150], ["M9", 284.960, 99.150],
  ["M9", 284.960, 108.750], ["M9", 284.960, 112.750], ["M9", 284.960, 116.750], ["M9", 284.960, 120.750],
  ["M9", 306.560, 22.350], ["M9", 306.560, 26.350], ["M9", 306.560, 30.350], ["M9", 306.560, 34.350],
  ["M9", 306.560, 43.950], ["M9", 306.560, 47.950], ["M9", 306.560, 51.950], ["M9", 306.560, 55.950],
  ["M9", 306.560, 65.550], ["M9", 306.560, 69.550], ["M9", 306.560, 73.550], ["M9", 306.560, 77.550],
  ["M9", 306.560, 87.150], ["M9", 306.560, 91.150], ["M9", 306.560, 95.150], ["M9", 306.560, 99.150],
  ["M9", 306.560, 108.750], ["M9", 306.560, 112.750], ["M9", 306.560, 116.750], ["M9", 306.560, 120.750],
  ["M9", 328.160, 22.350], ["M9", 328.160, 26.350], ["M9", 328.160, 30.350], ["M9", 328.160, 34.350],
  ["M9", 328.160, 43.950], ["M9", 328.160, 47.950], ["M9", 328.160, 51.950], ["M9", 328.160, 55.950],
  ["M9", 328.160, 65.550], ["M9", 328.160, 69.550], ["M9", 328.160, 73.550], ["M9", 328.160, 77.550],
  ["M9", 328.160, 87.150], ["M9", 328.160, 91.150], ["M9", 328.160, 95.150], ["M9", 328.160, 99.150],
  ["M9", 328.160, 108.750], ["M9", 328.160, 112.750], ["M9", 328.160, 116.750], ["M9", 328.160, 120.750],
  ["M9", 349.760, 22.350], ["M9", 349.760, 26.350], ["M9", 349.760, 30.350], ["M9", 349.760, 34.350],
  ["M9", 349.760, 43.950], ["M9", 349.760, 47.950], ["M9", 349.760, 51.950], ["M9", 349.760, 55.950],
  ["M9", 349.760, 65.550], ["M9", 349.760, 69.550], ["M9", 349.760, 73.550], ["M9", 349.760, 77.550],
  ["M9", 349.760, 87.150], ["M9", 349.760, 91.150], ["M9", 349.760, 95.150], ["M9", 349.760, 99.150],
  ["M9", 349.760, 108.750], ["M9", 349.760, 112.750], ["M9", 349.760, 116.750], ["M9", 349.760, 120.750],
  ["M9", 371.360, 22.350], ["M9", 371.360, 26.350], ["M9", 371.360, 30.350], ["M9", 371.360, 34.350],
  ["M9", 371.360, 43.950], ["M9", 371.360, 47.950], ["M9", 371.360, 51.950], ["M9", 371.360, 55.950],
  ["M9", 371.360, 65.550], ["M9", 371.360, 69.550], ["M9", 371.360, 73.550], ["M9", 371.360, 77.550],
  ["M9", 371.360, 87.150], ["M9", 371.360, 91.150], ["M9", 371.360, 95.150], ["M9", 371.360, 99.150],
  ["M9", 371.360, 108.750], ["M9", 371.360, 112.750], ["M9", 371.360, 116.750], ["M9", 371.360, 120.750],
  ["M9", 392.960, 22.350], ["M9", 392.960, 26.350], ["M9", 392.960, 30.350], ["M9", 392.960, 34.350],
  ["M9", 392.960, 43.950], ["M9", 392.960, 47.950], ["M9", 392.960, 51.950], ["M9", 392.960, 55.950],
  ["M9", 392.960, 65.550], ["M9", 392.960, 69.550], ["M9", 392.960, 73.550], ["M9", 392.960, 77.550],
  ["M9", 392.960, 87.150], ["M9", 392.960, 91.150], ["M9", 392.960, 95.150], ["M9", 392.960, 99.150],
  ["M9", 392.960, 108.750], ["M9", 392.960, 112.750], ["M9", 392.960, 116.750], ["M9", 392.960, 120.750],
  ["M9", 414.560, 22.350], ["M9", 414.560, 26.350], ["M9", 414.560, 30.350], ["M9", 414.560, 34.350],
  ["M9", 414.560, 43.950], ["M9", 414.560, 47.950], ["M9", 414.560, 51.950], ["M9", 414.560, 55.950],
  ["M9", 414.560, 65.550], ["M9", 414.560, 69.550], ["M9", 414.560, 73.550], ["M9", 414.560, 77.550],
  ["M9", 414.560, 87.150], ["M9", 414.560, 91.150], ["M9", 414.560, 95.150], ["M9", 414.560, 99.150],
  ["M9", 414.560, 108.750], ["M9", 414.560, 112.750], ["M9", 414.560, 116.750], ["M9", 414.560, 120.750],
  ["M9", 436.160, 22.350], ["M9", 436.160, 26.350], ["M9", 436.160, 30.350], ["M9", 436.160, 34.350],
  ["M9", 436.160, 43.950], ["M9", 436.160, 47.950], ["M9", 436.160, 51.950], ["M9", 436.160, 55.950],
  ["M9", 436.160, 65.550], ["M9", 436.160, 69.550], ["M9", 436.160, 73.550], ["M9", 436.160, 77.550],
  ["M9", 436.160, 87.150], ["M9", 436.160, 91.150], ["M9", 436.160, 95.150], ["M9", 436.160, 99.150],
  ["M9", 436.160, 108.750], ["M9", 436.160, 112.750], ["M9", 436.160, 116.750], ["M9", 436.160, 120.750],
  ["M9", 457.760, 22.350], ["M9", 457.760, 26.350], ["M9", 457.760, 30.350], ["M9", 457.760, 34.350],
  ["M9", 457.760, 43.950], ["M9", 457.760, 47.950], ["M9", 457.760, 51.950], ["M9", 457.760, 55.950],
  ["M9", 457.760, 65.550], ["M9", 457.760, 69.550], ["M9", 457.760, 73.550], ["M9", 457.760, 77.550],
  ["M9", 457.760, 87.150], ["M9", 457.760, 91.150], ["M9", 457.760, 95.150], ["M9", 457.760, 99.150],
  ["M9", 457.760, 108.750], ["M9", 457.760, 112.750], ["M9", 457.760, 116.750], ["M9", 457.760, 120.750],
]
