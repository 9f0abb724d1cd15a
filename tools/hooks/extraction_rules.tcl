# ============================================================================
# extraction_rules.tcl
# Sourced by flow/final.tcl before the final extraction
# ============================================================================

# The final extraction and the estimates after it take the platform's rules,
# which the stage gives in rules.
set_extraction_rules_file $::rules
