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

# Hold repair pads only the ends that miss the margin. By default it also
# keeps something in hand at ends that meet it narrowly, which took 489
# buffers at the partition's global route for 23 ends that missed.
set ::hook_options(hold_repair) {-hold_missed_only}

# Extraction as the timer reads it, with the coupling of the extraction rules.
set ::hook_options(extract_parasitics) {-for_timing}

# The repairs' cures of nets that switching neighbours may throw, which
# sharpen edges into and over hardened blocks, answer no limit of the
# specification and no sign-off check (slew, capacitance and fanout against
# Liberty's limits): in release 1.0 they took 4,721 of the 5,502 nets that
# the top's repair on global routes buffered. They are left out.
set_signoff_parts -noise_cures 0
