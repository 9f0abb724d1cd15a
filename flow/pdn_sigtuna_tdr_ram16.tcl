# ============================================================================
# pdn_sigtuna_tdr_ram16.tcl
# Derivative top grid, as the released one
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The M9 straps are the bump layer. M7 carries signals at the top, so its
# straps are sparse, but twice as many and 0.6 um wide, because the
# partitions draw their current through them and the drop over the
# partitions was 1.7% with straps of 0.416 um every 10.8 um (run r06). The
# deck allows M7 no wider than 0.64 um. M8 and M9 carry no
# signals, so their straps are wide: M9 has 0.4 ohm a square, and at 1.6 um
# every 21.6 um the drop along it from the bumps was 3% (run r04).
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.6   -spacing 2.1   -pitch 5.4  -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 3.4   -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 4.0   -spacing 1.4   -pitch 10.8 -offset 2.0

# The default via arrays break the cut spacing of V6 and V8, so their pitch
# is given.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.12 0.12}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Their supply pins are the M6 straps, crossed by the M7 straps above
define_pdn_grid -name lanes -macro -cells tdr_lane -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The SRAMs stand upright, with level M4 supply stripes, which the M5 straps
# cross
define_pdn_grid -name srams -macro -cells $::env(SRAM_MACRO) -voltage_domains CORE \
  -orient {R0 MY MX R180} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

save_stage pdn
