# ============================================================================
# Makefile
# Synthesis and layout of the lane partition and the top
# ============================================================================
#
#   make synth-LEVEL           synthesis of a level
#   make place-LEVEL           level to detailed placement, timing, picture
#   make cts-LEVEL             clock trees and the repair behind them
#   make route-LEVEL           global and detailed route, fillers, parasitics
#   make gds-LEVEL             final GDS with the cells' layouts merged
#   make views-tdr_lane        partition abstract and Liberty at SS, TT and FF
#   make final                 both levels to GDS, the top on the routed
#                              partition's views
#   make handoff               views of all four levels for chip integration
#   make route-check-LEVEL     trial route of a placed level, for pin access
#   make ci-flow               partition to global placement, with the CI checks
#   make signoff               clean rebuild to GDS, sign-off of both levels and
#                              the own checks
#   make clean
#
# LEVEL is tdr_lane or sigtuna_tdr, or tdr_lane_ram16 or sigtuna_tdr_ram16
# for the ram16 derivative, whose make signoff-ram16 signs off its two
# levels as make signoff does the released ones. Release 1.4, whose top was
# release 1.3's changed in metal only, is built by its own commit.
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

# Cell thresholds: synthesis maps to RVT and LVT, and the layout's repairs
# may also take SLVT where timing needs it
SYNTH_VTS       := RVT LVT
VTS             := RVT LVT SLVT

include tools/tools.mk

export PLATFORM_DIR NUM_THREADS VTS STAGE_HOOKS
export FLOW_DIR := $(CURDIR)/flow

# ----------------------------------------------------------------------------
# Sources and views
# ----------------------------------------------------------------------------

RTL_PACKAGE     := $(RTL_DIR)/tdr_pkg.sv
RTL_FILES       := $(RTL_PACKAGE) $(sort $(filter-out $(RTL_PACKAGE),$(wildcard $(RTL_DIR)/*.sv)))

# The ram16 derivative differs in its profile memory only
RTL_FILES_RAM16 := $(patsubst $(RTL_DIR)/tdr_sram_256x64.sv,$(RTL_DIR)/ram16/tdr_sram_256x64.sv,$(RTL_FILES))

LANE_LEVELS     := tdr_lane tdr_lane_ram16
TOP_LEVELS      := sigtuna_tdr sigtuna_tdr_ram16
# Levels laid out from their own netlist through every stage
FLOW_TOPS       := sigtuna_tdr sigtuna_tdr_ram16

# Module, variant, partition level, SRAM macro and files of a level. The
# top's eight profile memories hold one macro each, or two in the derivative.
level_module    = $(patsubst %_ram16,%,$(1))
level_variant   = $(if $(filter %_ram16,$(1)),ram16)
level_lane      = tdr_lane$(if $(filter %_ram16,$(1)),_ram16)
level_rtl       = $(if $(call level_variant,$(1)),$(RTL_FILES_RAM16),$(RTL_FILES))
level_sram      = $(if $(call level_variant,$(1)),fakeram7_128x64,fakeram_256x64)
level_srams     = $(if $(call level_variant,$(1)),16,8)
sram_lib        = $(PLATFORM_DIR)/lib/NLDM/$(call level_sram,$(1)).lib
sram_lef        = $(PLATFORM_DIR)/lef/$(call level_sram,$(1)).lef
level_netlist_v = $(BUILD)/$(1)/synth/$(call level_module,$(1)).v

# Constraints of a level in a mode: the derivative's partition is the
# released one, and its top has its own generated copies.
mode_sdc        = $(strip \
  $(if $(filter sigtuna_tdr_ram16,$(1)),constraints/ram16/sigtuna_tdr_$(2).sdc, \
  constraints/$(call level_module,$(1))_$(2).sdc))
func_sdc        = $(call mode_sdc,$(1),func)
synth_sdc       = $(call func_sdc,$(1))

# Views of the partition level that a top instantiates
views_dir       = $(BUILD)/$(call level_lane,$(1))/views
views_lef       = $(call views_dir,$(1))/tdr_lane.lef
views_libs      = $(foreach corner,ss tt ff,$(call views_dir,$(1))/tdr_lane_$(corner).lib)

SRAM_LIB        := $(call sram_lib,sigtuna_tdr)
SRAM_LEF        := $(call sram_lef,sigtuna_tdr)

LANE_DIR        := $(BUILD)/tdr_lane
TOP_DIR         := $(BUILD)/sigtuna_tdr
LANE_VIEWS      := $(call views_dir,tdr_lane)
LANE_LEF        := $(call views_lef,tdr_lane)
LANE_LIBS       := $(call views_libs,tdr_lane)

# Environment of a layout script of a level
layout_env = DESIGN=$(call level_module,$(1)) LEVEL=$(1) VARIANT=$(call level_variant,$(1)) \
  SDC=$(abspath $(call func_sdc,$(1))) \
  LANE_LEF=$(abspath $(call views_lef,$(1))) LANE_VIEWS=$(abspath $(call views_dir,$(1))) \
  SRAM_MACRO=$(call level_sram,$(1)) SRAM_LEF=$(call sram_lef,$(1)) SRAM_LIB=$(call sram_lib,$(1))

# Hash of the named files and the settings, written to the target only when
# it differs
define stamp
	@mkdir -p $(@D)
	@(sha256sum $(filter-out FORCE,$^) | sed 's| .*/| |'; echo "$(SYNTH_VTS) $(VTS) $(NUM_THREADS)") | sha256sum > $@.new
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
$(BUILD)/$(1)/synth.key: $(call level_rtl,$(1)) $(SYNTH_SCRIPT) tools/tools.mk $(call synth_sdc,$(1)) $(3) FORCE
	$$(stamp)

$(call level_netlist_v,$(1)): $(BUILD)/$(1)/synth.key
	@mkdir -p $(BUILD)/$(1)/logs
	DESIGN=$(call level_module,$(1)) SYNTH_DIR=$(BUILD)/$(1)/synth SYNTH_VTS="$(SYNTH_VTS)" \
	BLACKBOXES="$(2)" MACRO_LIBS="$(3)" MACRO_LEFS="$(4)" \
	RTL_FILES="$(call level_rtl,$(1))" SDC=$(call synth_sdc,$(1)) SDC_DIR=$(SIGNOFF_SDC_DIR) \
	$(SYNTH_RUN) 2>&1 | tee $(BUILD)/$(1)/logs/synth.log

.PHONY: synth-$(1)
synth-$(1): $(call level_netlist_v,$(1))
endef

$(foreach level,$(LANE_LEVELS),$(eval $(call synth_rules,$(level),,,)))
$(foreach level,$(TOP_LEVELS),$(eval $(call synth_rules,$(level),tdr_lane,$(call sram_lib,$(level)),$(call sram_lef,$(level)))))

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

LANE_STAGES     := floorplan scan_swap pins tapcell pdn global_place spares scan_stitch detail_place \
                   cts global_route detail_route final
TOP_STAGES      := floorplan scan_swap macros pins tapcell pdn global_place spares scan_stitch detail_place \
                   cts global_route detail_route eco final

# Script of a stage: a level's own where it has one, else its module's,
# else the shared one
stage_script = $(firstword $(wildcard flow/$(2)_$(1).tcl flow/$(2)_$(call level_module,$(1)).tcl) flow/$(2).tcl)

# Inputs of every stage of a level beside its script and the previous database
level_inputs    = flow/setup.tcl flow/scan_procs.tcl flow/scan_leaves.tcl $(STAGE_HOOK_FILES) $(call func_sdc,$(1)) \
                  $(if $(filter $(TOP_LEVELS),$(1)),$(call views_lef,$(1)) $(call views_libs,$(1)))
LANE_INPUTS     := $(call level_inputs,tdr_lane)
TOP_INPUTS      := $(call level_inputs,sigtuna_tdr)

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
$(call stage_rules,$(1),$(firstword $(3)),$(call level_netlist_v,$(1)),$(2))
$(foreach i,$(wordlist 2,$(words $(3)),$(shell seq 1 $(words $(3)))),\
  $(call stage_rules,$(1),$(word $(i),$(3)),$(BUILD)/$(1)/$(word $(shell expr $(i) - 1),$(3)).odb,$(2))$(newline))
endef

$(foreach level,$(LANE_LEVELS),$(eval $(call chain,$(level),$(call level_inputs,$(level)),$(LANE_STAGES))))
$(foreach level,$(FLOW_TOPS),$(eval $(call chain,$(level),$(call level_inputs,$(level)),$(TOP_STAGES))))

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------

# The views come from the routed partition, each corner in a session of its
# own, from constraints without the driving cells of the inputs
views_session   = cd $(BUILD)/$(1) && $(call layout_env,$(1)) SDC=$(abspath $(call views_dir,$(1))/tdr_lane_views.sdc) \
                    VIEW_CORNER=$(2) IN_DB=$(abspath $(BUILD)/$(1)/final.odb) \
                    $(LAYOUT_RUN) -log logs/views_$(2).log $(abspath flow/views_tdr_lane.tcl)

define views_rules
$(call views_dir,$(1))/tdr_lane_views.sdc: $(call func_sdc,$(1))
	@mkdir -p $$(@D)
	grep -v '^ *set_driving_cell' $$< > $$@

$(call views_dir,$(1))/views.key: flow/views_tdr_lane.tcl flow/setup.tcl $(STAGE_HOOK_FILES) $(BUILD)/$(1)/final.odb \
    $(call views_dir,$(1))/tdr_lane_views.sdc FORCE
	$$(stamp)

$(call views_lef,$(1)) $(call views_libs,$(1)) &: $(call views_dir,$(1))/views.key
	@mkdir -p $(BUILD)/$(1)/logs
	$(call views_session,$(1),slow)
	$(call views_session,$(1),typical)
	$(call views_session,$(1),fast)

.PHONY: views-$(1)
views-$(1): $(call views_lef,$(1)) $(call views_libs,$(1))
endef

$(foreach level,$(LANE_LEVELS),$(eval $(call views_rules,$(level))))

LANE_VIEW_SDC   := $(LANE_VIEWS)/tdr_lane_views.sdc

# ----------------------------------------------------------------------------
# Timing, picture and trial route at placement
# ----------------------------------------------------------------------------

# place_report level
define place_report
$(BUILD)/$(1)/report.key: flow/report_place.tcl flow/setup.tcl $(STAGE_HOOK_FILES) $(BUILD)/$(1)/detail_place.odb $(call func_sdc,$(1)) $(if $(filter $(TOP_LEVELS),$(1)),$(call views_lef,$(1)) $(call views_libs,$(1))) FORCE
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

$(foreach level,$(LANE_LEVELS) $(FLOW_TOPS),$(eval $(call place_report,$(level))))

# route_check level: nothing is kept but the router's report
define route_check
$(BUILD)/$(1)/route_check.key: flow/route_check.tcl flow/setup.tcl $(STAGE_HOOK_FILES) $(BUILD)/$(1)/detail_place.odb $(call func_sdc,$(1)) $(if $(filter $(TOP_LEVELS),$(1)),$(call views_lef,$(1)) $(call views_libs,$(1))) FORCE
	$$(stamp)

$(BUILD)/$(1)/reports/route_check.rpt: $(BUILD)/$(1)/route_check.key
	cd $(BUILD)/$(1) && $(call layout_env,$(1)) IN_DB=$(abspath $(BUILD)/$(1)/detail_place.odb) \
	  $(LAYOUT_RUN) -log logs/route_check.log $(abspath flow/route_check.tcl)

.PHONY: route-check-$(1)
route-check-$(1): $(BUILD)/$(1)/reports/route_check.rpt
endef

$(foreach level,$(LANE_LEVELS) $(FLOW_TOPS),$(eval $(call route_check,$(level))))

# ----------------------------------------------------------------------------
# Clock tree, route and GDS
# ----------------------------------------------------------------------------

CELL_LEFS       := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef)
CELL_GDS        := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)
KLAYOUT_TECH    := $(PLATFORM_DIR)/KLayout/asap7.lyt

# The SRAM is an abstract with no layout
GDS_ALLOW_EMPTY := fakeram.*

# routed_rules level macro-lefs macro-gds
define routed_rules
.PHONY: cts-$(1) route-$(1) gds-$(1)
cts-$(1): $(BUILD)/$(1)/cts.odb
route-$(1): $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/pictures/$(1)_routed.png
gds-$(1): $(BUILD)/$(1)/final.gds

$(BUILD)/$(1)/pictures/$(1)_routed.png: $(BUILD)/$(1)/final.odb flow/picture.tcl
	@mkdir -p $(BUILD)/$(1)/pictures
	cd $(BUILD)/$(1) && $(call layout_env,$(1)) DEF=final.def PNG=pictures/$(1)_routed.png \
	  $(VIEWER_RUN) -log logs/picture_routed.log $(abspath flow/picture.tcl)

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb flow/gds_merge.py $(3)
	cd $(BUILD)/$(1) && klayout -zz -rd design=$(call level_module,$(1)) -rd technology=$(KLAYOUT_TECH) \
	  -rd lefs="$(CELL_LEFS) $(2)" -rd cells="$(CELL_GDS) $(abspath $(3))" \
	  -rd allow_empty="$(GDS_ALLOW_EMPTY)" -rd def_file=final.def -rd out_file=final.gds \
	  -r $(abspath flow/gds_merge.py) 2>&1 | tee logs/gds.log
endef

$(foreach level,$(LANE_LEVELS),$(eval $(call routed_rules,$(level),,)))
$(foreach level,$(TOP_LEVELS),$(eval $(call routed_rules,$(level),$(call sram_lef,$(level)) $(abspath $(call views_lef,$(level))),\
  $(BUILD)/$(call level_lane,$(level))/final.gds)))

.PHONY: final final-ram16
final: gds-tdr_lane views-tdr_lane gds-sigtuna_tdr
final-ram16: gds-tdr_lane_ram16 views-tdr_lane_ram16 gds-sigtuna_tdr_ram16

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
# Sign-off
# ----------------------------------------------------------------------------

# Both levels are built again from nothing, the partition and its views ahead
# of the top. Each level is then signed off in turn, in the command's own out
# folder, and the own checks read those results. A failed step does not stop
# the later ones, so that every result is produced, and the target fails at
# the end. A sign-off step passes only on SIGNOFF PASS, because an open item
# still leaves the level unsigned.
SIGNOFF_LOGS    := $(BUILD)/signoff_run
SIGNOFF_JOBS    ?= 4
SIGNOFF_COMMAND ?= signoff
# SIGNOFF_ARGS=--release gives each level the release bars, with nothing open
SIGNOFF_ARGS    ?=
SUB_MAKE         = $(MAKE) --no-print-directory

# signoff_step name, command, test of the log: each step's output goes to its
# log, of which the end is shown on a failure
define signoff_step
	@start=$$(date +%s); \
	if $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1 && $(or $(3),true); then verdict=PASS; else verdict=FAIL; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$verdict = FAIL ]; then tail -n 15 $(SIGNOFF_LOGS)/$(1).log | sed 's/^/    /'; fi; \
	printf '%-5s %-24s %6d s   %s\n' $$verdict $(1) $$seconds $(SIGNOFF_LOGS)/$(1).log | tee -a $(SIGNOFF_LOGS)/results.txt

endef

signed_off = grep -q '^SIGNOFF PASS' $(SIGNOFF_LOGS)/$(1).log

# signoff_rules target suffix: the released levels, or the derivative's with
# _ram16, each with a log folder and clean target of its own
define signoff_rules
.PHONY: $(1)
$(1): SIGNOFF_LOGS := $(BUILD)/$(subst -,_,$(1))_run
$(1):
	$$(SUB_MAKE) clean$(2)
	@rm -rf $$(SIGNOFF_LOGS)
	@mkdir -p $$(SIGNOFF_LOGS)
	$$(call signoff_step,gds-tdr_lane$(2),$$(SUB_MAKE) gds-tdr_lane$(2))
	$$(call signoff_step,views-tdr_lane$(2),$$(SUB_MAKE) views-tdr_lane$(2))
	$$(call signoff_step,gds-sigtuna_tdr$(2),$$(SUB_MAKE) gds-sigtuna_tdr$(2))
	$$(call signoff_step,signoff-tdr_lane$(2),$$(SIGNOFF_COMMAND) run signoff/tdr_lane$(2).toml -j $$(SIGNOFF_JOBS) $$(SIGNOFF_ARGS),$$(call signed_off,signoff-tdr_lane$(2)))
	$$(call signoff_step,signoff-sigtuna_tdr$(2),$$(SIGNOFF_COMMAND) run signoff/sigtuna_tdr$(2).toml -j $$(SIGNOFF_JOBS) $$(SIGNOFF_ARGS),$$(call signed_off,signoff-sigtuna_tdr$(2)))
	$$(call signoff_step,checks$(2),$$(SUB_MAKE) -k checks$(2))
	@failed=$$$$(grep -c '^FAIL' $$(SIGNOFF_LOGS)/results.txt); \
	echo "make $(1): $$$$failed of $$$$(wc -l < $$(SIGNOFF_LOGS)/results.txt) steps failed" | tee $$(SIGNOFF_LOGS)/summary.txt; \
	[ $$$$failed -eq 0 ]
endef

$(eval $(call signoff_rules,signoff,))
$(eval $(call signoff_rules,signoff-ram16,_ram16))

# ----------------------------------------------------------------------------
# Cleaning
# ----------------------------------------------------------------------------

.PHONY: clean clean_ram16
clean:
	rm -rf $(LANE_DIR) $(TOP_DIR)

clean_ram16:
	rm -rf $(BUILD)/tdr_lane_ram16 $(BUILD)/sigtuna_tdr_ram16
include ci.mk
include handoff.mk
include checks.mk
include tests/ram16/ram16.mk
include tests/abort/abort.mk
