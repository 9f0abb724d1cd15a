# ============================================================================
# tapcell.tcl
# Well taps and end caps
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

set tap_master TAPCELL_ASAP7_75t_R

tapcell \
  -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x 1.08 \
  -halo_width_y 1.08

save_stage tapcell
