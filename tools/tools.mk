# ============================================================================
# tools.mk
# Synthesis, layout and picture commands for the Makefile
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Runs tools/synth.tcl with the settings that the Makefile exports
SYNTH_TOOL     = gatesyn
SYNTH_SCRIPT   = tools/synth.tcl
SYNTH_RUN      = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

# Runs one stage script of flow/ with its log
LAYOUT_TOOL    = laypnr
LAYOUT_RUN     = $(LAYOUT_TOOL) -threads $(NUM_THREADS) -no_splash -no_init -exit

# Steps and options of the router's own, which the stage scripts source at
# named points (stage_hook, hook_options in flow/setup.tcl)
STAGE_HOOKS      := $(CURDIR)/tools/hooks
STAGE_HOOK_FILES := $(sort $(wildcard tools/hooks/*.tcl))

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# The router writes no picture, so the open tool draws it from the DEF
VIEWER_TOOL    = openroad
VIEWER_RUN     = QT_QPA_PLATFORM=offscreen $(VIEWER_TOOL) -threads $(NUM_THREADS) -no_splash -no_init -exit
