# ============================================================================
# synth.tcl
# Synthesis of one level at the slow corner
# ============================================================================

set design    $::env(DESIGN)
set out_dir   $::env(SYNTH_DIR)
set lib_dir   $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir   $::env(PLATFORM_DIR)/lef

file mkdir $out_dir $out_dir/reports

set_thread_count $::env(NUM_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells at SS for every threshold in use, macros last
foreach vt $::env(SYNTH_VTS) {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VTS) {
  set tag [string map {VT {}} $vt]
  read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# DFFHQx4 has no scan twin. Scan flops are swapped in after the floorplan,
# and the fractional drive cells have poor pin access.
set_dont_use {DFFHQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers stay as written, with the stored value of the RTL, so that the
# equivalence and sign-off checks can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Read and constrain
# ----------------------------------------------------------------------------

set rtl_options [list -top $design]
foreach box $::env(BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)
link_design

# The clock gates of the tdr_clock_gate wrappers stay, even where always on
set_dont_touch [get_cells -hierarchical *u_icg]

read_sdc -read_dir $::env(SDC_DIR) $::env(SDC)

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

write_netlist $out_dir/$design.v

report_results                   > $out_dir/reports/results.rpt
report_cell_usage                > $out_dir/reports/cells.rpt
report_design_area               > $out_dir/reports/area.rpt
report_checks -path_count 20     > $out_dir/reports/checks.rpt
report_checks -unconstrained -path_count 5 > $out_dir/reports/unconstrained.rpt
report_estimate                  > $out_dir/reports/estimate.rpt
