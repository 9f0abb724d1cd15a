# ============================================================================
# Makefile
# Synthesis and layout of the lane partition and the top
# ============================================================================
#
#   make synth-tdr_lane        synthesis of the partition
#   make place-tdr_lane        partition to detailed placement, views, timing, picture
#   make synth-sigtuna_tdr     synthesis of the top, partition as a black box
#   make place-sigtuna_tdr     top to detailed placement on the partition's views
#   make route-check-LEVEL     trial route of a placed level, for pin access
#   make ci-flow               partition to global placement, with the CI checks
#   make clean
#
# A stage runs again only when the content of its inputs changes: each stage
# has a key file holding the hash of its inputs, rewritten only when it moves.

SHELL           := /bin/bash
.SHELLFLAGS     := -o pipefail -c
.DELETE_ON_ERROR:

BUILD           := build
NUM_THREADS     := 8
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
RTL_DIR         ?= rtl
SIGNOFF_SDC_DIR ?= /opt/signoff

# Cell thresholds for synthesis and repair; SLVT only where timing needs it
VTS             := RVT LVT

include tools/tools.mk

export PLATFORM_DIR NUM_THREADS VTS
export FLOW_DIR := $(CURDIR)/flow

# ----------------------------------------------------------------------------
# Sources and views
# ----------------------------------------------------------------------------

RTL_PACKAGE     := $(RTL_DIR)/tdr_pkg.sv
RTL_FILES       := $(RTL_PACKAGE) $(sort $(filter-out $(RTL_PACKAGE),$(wildcard $(RTL_DIR)/*.sv)))

SRAM_LIB        := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
SRAM_LEF        := $(PLATFORM_DIR)/lef/fakeram_256x64.lef

LANE_DIR        := $(BUILD)/tdr_lane
TOP_DIR         := $(BUILD)/sigtuna_tdr
LANE_LEF        := $(LANE_DIR)/views/tdr_lane.lef
LANE_LIB        := $(LANE_DIR)/views/tdr_lane_ss.lib

# Functional constraints of a level
func_sdc = constraints/$(1)_func.sdc

# Environment of a layout script of a level
layout_env = DESIGN=$(1) SDC=$(abspath $(call func_sdc,$(1))) \
  LANE_LEF=$(abspath $(LANE_LEF)) LANE_LIB=$(abspath $(LANE_LIB)) \
  SRAM_LEF=$(SRAM_LEF) SRAM_LIB=$(SRAM_LIB)

# Hash of the named files and the settings, written to the target only when
# it differs
define stamp
	@mkdir -p $(@D)
	@(sha256sum $(filter-out FORCE,$^) | sed 's| .*/| |'; echo "$(VTS) $(NUM_THREADS)") | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "changed: $@"; fi
endef

define newline


endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# synth_rules level blackboxes macro-libs macro-lefs
define synth_rules
$(BUILD)/$(1)/synth.key: $(RTL_FILES) $(SYNTH_SCRIPT) tools/tools.mk $(call func_sdc,$(1)) $(3) FORCE
	$$(stamp)

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth.key
	@mkdir -p $(BUILD)/$(1)/logs
	DESIGN=$(1) SYNTH_DIR=$(BUILD)/$(1)/synth SYNTH_VTS="$(VTS)" \
	BLACKBOXES="$(2)" MACRO_LIBS="$(3)" MACRO_LEFS="$(4)" \
	RTL_FILES="$(RTL_FILES)" SDC=$(call func_sdc,$(1)) SDC_DIR=$(SIGNOFF_SDC_DIR) \
	$(SYNTH_RUN) 2>&1 | tee $(BUILD)/$(1)/logs/synth.log

.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/synth/$(1).v
endef

$(eval $(call synth_rules,tdr_lane,,,))
$(eval $(call synth_rules,sigtuna_tdr,tdr_lane,$(SRAM_LIB),$(SRAM_LEF)))

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

LANE_STAGES     := floorplan scan_swap pins tapcell pdn global_place scan_stitch detail_place
TOP_STAGES      := floorplan scan_swap macros pins tapcell pdn global_place scan_stitch detail_place

# Script of a stage: a level's own where it has one, else the shared one
stage_script = $(firstword $(wildcard flow/$(2)_$(1).tcl) flow/$(2).tcl)

# Inputs of every stage of a level beside its script and the previous database
LANE_INPUTS     := flow/setup.tcl $(call func_sdc,tdr_lane)
TOP_INPUTS      := flow/setup.tcl $(call func_sdc,sigtuna_tdr) $(LANE_LEF) $(LANE_LIB)

# stage_rules level stage previous-database extra-inputs
define stage_rules
$(BUILD)/$(1)/$(2).key: $(call stage_script,$(1),$(2)) $(3) $(4) FORCE
	$$(stamp)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).key
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	cd $(BUILD)/$(1) && $(call layout_env,$(1)) IN_DB=$(abspath $(3)) \
	  $(LAYOUT_RUN) -log logs/$(2).log $(abspath $(call stage_script,$(1),$(2)))
endef

# chain level inputs stages: the first stage starts from the netlist
define chain
$(call stage_rules,$(1),$(firstword $(3)),$(BUILD)/$(1)/synth/$(1).v,$(2))
$(foreach i,$(wordlist 2,$(words $(3)),$(shell seq 1 $(words $(3)))),\
  $(call stage_rules,$(1),$(word $(i),$(3)),$(BUILD)/$(1)/$(word $(shell expr $(i) - 1),$(3)).odb,$(2))$(newline))
endef

$(eval $(call chain,tdr_lane,$(LANE_INPUTS),$(LANE_STAGES)))
$(eval $(call chain,sigtuna_tdr,$(TOP_INPUTS),$(TOP_STAGES)))

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------

# Abstract and slow-corner timing view from the placed partition, until the
# routed partition gives the final ones
$(LANE_DIR)/views.key: flow/views_tdr_lane.tcl flow/setup.tcl $(LANE_DIR)/detail_place.odb $(call func_sdc,tdr_lane) FORCE
	$(stamp)

$(LANE_LEF) $(LANE_LIB) &: $(LANE_DIR)/views.key
	@mkdir -p $(LANE_DIR)/views $(LANE_DIR)/logs
	cd $(LANE_DIR) && $(call layout_env,tdr_lane) IN_DB=$(abspath $(LANE_DIR)/detail_place.odb) \
	  $(LAYOUT_RUN) -log logs/views.log $(abspath flow/views_tdr_lane.tcl)

# ----------------------------------------------------------------------------
# Timing, picture and trial route at placement
# ----------------------------------------------------------------------------

# place_report level
define place_report
$(BUILD)/$(1)/report.key: flow/report_place.tcl flow/setup.tcl $(BUILD)/$(1)/detail_place.odb $(call func_sdc,$(1)) $(if $(filter sigtuna_tdr,$(1)),$(LANE_LIB)) FORCE
	$$(stamp)

$(BUILD)/$(1)/reports/place_timing.rpt: $(BUILD)/$(1)/report.key
	cd $(BUILD)/$(1) && $(call layout_env,$(1)) IN_DB=$(abspath $(BUILD)/$(1)/detail_place.odb) \
	  $(LAYOUT_RUN) -log logs/report_place.log $(abspath flow/report_place.tcl)

$(BUILD)/$(1)/pictures/$(1)_placed.png: $(BUILD)/$(1)/report.key flow/picture.tcl
	@mkdir -p $(BUILD)/$(1)/pictures
	cd $(BUILD)/$(1) && $(call layout_env,$(1)) DEF=detail_place.def PNG=pictures/$(1)_placed.png \
	  $(VIEWER_RUN) -log logs/picture.log $(abspath flow/picture.tcl)

.PHONY: place-$(1)
place-$(1): $(BUILD)/$(1)/reports/place_timing.rpt $(BUILD)/$(1)/pictures/$(1)_placed.png
endef

$(eval $(call place_report,tdr_lane))
$(eval $(call place_report,sigtuna_tdr))

place-tdr_lane: $(LANE_LEF) $(LANE_LIB)

# route_check level: nothing is kept but the router's report
define route_check
$(BUILD)/$(1)/route_check.key: flow/route_check.tcl flow/setup.tcl $(BUILD)/$(1)/detail_place.odb $(call func_sdc,$(1)) $(if $(filter sigtuna_tdr,$(1)),$(LANE_LIB)) FORCE
	$$(stamp)

$(BUILD)/$(1)/reports/route_check.rpt: $(BUILD)/$(1)/route_check.key
	cd $(BUILD)/$(1) && $(call layout_env,$(1)) IN_DB=$(abspath $(BUILD)/$(1)/detail_place.odb) \
	  $(LAYOUT_RUN) -log logs/route_check.log $(abspath flow/route_check.tcl)

.PHONY: route-check-$(1)
route-check-$(1): $(BUILD)/$(1)/reports/route_check.rpt
endef

$(eval $(call route_check,tdr_lane))
$(eval $(call route_check,sigtuna_tdr))

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

# Partition through global placement and the scan stitch that follows it,
# without which the scan inputs of the flops are open. The checks fail the
# make on an unconstrained endpoint, an unmatched constraint, an illegal
# macro or an unconnected supply.
.PHONY: ci-flow
ci-flow: $(LANE_DIR)/scan_stitch.odb
	cd $(LANE_DIR) && $(call layout_env,tdr_lane) IN_DB=$(abspath $<) \
	  $(LAYOUT_RUN) -log logs/ci_checks.log $(abspath flow/ci_checks.tcl)

# ----------------------------------------------------------------------------
# Cleaning
# ----------------------------------------------------------------------------

.PHONY: clean
clean:
	rm -rf $(LANE_DIR) $(TOP_DIR)
