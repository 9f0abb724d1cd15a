# ============================================================================
# tdr_lane_ram16.toml
# Lane partition of the ram16 derivative
# ============================================================================

include = "signoff/tdr_lane_ram16.limits.toml"
design  = "designs/tdr_lane.json"

[files]
synth = "build/tdr_lane_ram16/synth/tdr_lane.v"
def   = "build/tdr_lane_ram16/final.def"
gds   = "build/tdr_lane_ram16/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tdr_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tdr_lane_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets at the partition boundary
# ----------------------------------------------------------------------------

# Every port is driven and loaded as at the top's lane ports
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Lane receiver, as at the top
[[timing.port]]
name     = "lane_*"
input_ns = [0.040, 0.450]

# Registered core-side ports: one third inside, two thirds at the top
[[timing.port]]
name     = ["dsk_flush", "ref_dec_in*", "ctl_*", "scan_in*"]
input_ns = [0.0, 0.627]

[[timing.port]]
name      = ["dsk_ovf", "dsk_down", "ref_dec_out*", "win_*", "scan_out*"]
output_ns = [0.0, 0.627]

# Scan enable in shift, where it starts like the core-side scan input
[[timing.port]]
name     = "scan_en"
modes    = ["shift"]
input_ns = [0.0, 0.627]

# Core reset: the top's last register sits above the partition
[[timing.port]]
name     = "core_rst"
input_ns = [0.0, 0.314]

# Deskew loop: 30% inside, 40% at the top, 30% inside
[[timing.port]]
name      = ["dsk_avail", "dsk_flit"]
output_ns = [0.0, 0.659]

[[timing.port]]
name     = "dsk_pop"
input_ns = [0.0, 0.659]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rx_rst_n", "u_lane_reset.sync_n"]
reason = "lane reset pin, and the lane reset carried from rx_clk into core_clk"

[[crossing]]
scheme = "reset"
from   = ["core_rst"]
to     = ["u_core_reset_rx.*"]
reason = "the core reset, synchronous to core_clk, carried into rx_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_buffer.write_gray"]
reason = "Gray write pointer of the elastic buffer, two flops per bit"

[[crossing]]
scheme = "qualified"
from   = ["u_buffer.g_entry*.entry_data*"]
reason = "buffer entries, read on core_clk only once the synchronized write pointer shows them"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
