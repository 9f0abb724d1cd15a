# ============================================================================
# setup.tcl
# Router options of the stage scripts, sourced at the end of flow/setup.tcl
# ============================================================================
#
# Each entry gives the router's own options of a command that the stage
# scripts call with {*}[hook_options COMMAND]. An entry is substituted where
# the command is called, so it may read variables of the stage.

# repair_design buffers the nets of ports under case analysis too (scan_en),
# which it otherwise leaves with all their loads.
set ::hook_options(repair_design) {-case_ports}

# The tree builder spends skew on timing unless a bound is given; the stage
# sets max_skew in picoseconds.
set ::hook_options(clock_tree_synthesis) {-max_skew $::max_skew}

# Extraction as the timer reads it, with the coupling of the extraction rules.
set ::hook_options(extract_parasitics) {-for_timing}
