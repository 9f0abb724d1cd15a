# ============================================================================
# checks.mk
# Own checks beside sign-off: simulations, reports, flat timing
# ============================================================================

# Each check reads the build as it stands and rebuilds nothing. Reports and
# logs go to build/checks, and those of the ram16 derivative, which make
# checks_ram16 runs as the same targets with CHECK_VARIANT=ram16, to
# build/checks_ram16.

include tools/sim.mk

CHECK_VARIANT   ?=
ifneq ($(filter-out ram16,$(CHECK_VARIANT)),)
$(error CHECK_VARIANT is empty or ram16, not $(CHECK_VARIANT))
endif
variant_suffix  := $(if $(CHECK_VARIANT),_$(CHECK_VARIANT))

CHECKS          := $(BUILD)/checks$(variant_suffix)
CHECK_THREADS   := 3
CHECK_CORNERS   := ss ff
CHECK_MODES     := func shift
PYTHON          ?= python3

CHECK_TARGETS   := check-reset-sim check-scan report-clocks report-gray report-targets \
                   report-cells report-band check-ir-split flat-timing check-gated-hold check-spares \
                   check-ports

.PHONY: checks checks_ram16 check-bad-inputs check-spares $(CHECK_TARGETS)
checks: $(CHECK_TARGETS)

checks_ram16:
	$(MAKE) --no-print-directory CHECK_VARIANT=ram16 checks

# One tool run at a time, within the checks' threads
.NOTPARALLEL: checks check-bad-inputs $(CHECK_TARGETS)

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

# Partition and top of the checked variant, with the top's SRAM macro, its
# model and the number of macros
CHECK_LANE      := tdr_lane$(variant_suffix)
CHECK_TOP       := sigtuna_tdr$(variant_suffix)
CHECK_RTL       := $(call level_rtl,$(CHECK_TOP))
CHECK_SRAM      := $(call level_sram,$(CHECK_TOP))
CHECK_SRAMS     := $(call level_srams,$(CHECK_TOP))
SRAM_MODEL      := model/$(CHECK_SRAM).sv

sram_env        = SRAM_MACRO=$(CHECK_SRAM) SRAM_COUNT=$(CHECK_SRAMS)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# first_file candidates: the first candidate that exists
first_file      = $(firstword $(wildcard $(1)))

# Latest layout of a level, and its latest netlist with the scan chains
# stitched
level_db        = $(call first_file,$(addprefix $(BUILD)/$(1)/,final.odb detail_route.odb \
                    global_route.odb cts.odb detail_place.odb))
level_netlist   = $(call first_file,$(addprefix $(BUILD)/$(1)/,final.v cts.v detail_place.v scan_stitch.v))

# Sign-off's layout netlist and extraction of a level at a corner (SS, FF).
# Sign-off writes each level's whole run to build/signoff/LEVEL, and
# SIGNOFF_RUNS may name another folder that holds runs by level.
SIGNOFF_RUNS    ?= $(BUILD)/signoff
upper           = $(if $(filter ss,$(1)),SS,$(if $(filter ff,$(1)),FF,$(1)))
signoff_netlist = $(SIGNOFF_RUNS)/$(1)/layout/final.v
signoff_spef    = $(SIGNOFF_RUNS)/$(1)/parasitics/$(call upper,$(2)).spef

# Reports read sign-off's extraction with the final layout, and estimate
# wires from placement before it
report_spef     = $(if $(filter %/final.odb,$(call level_db,$(1))),$(wildcard $(call signoff_spef,$(1),$(2))))

lane_lib        = $(call views_dir,$(CHECK_TOP))/tdr_lane_$(1).lib
lane_lef        = $(call views_lef,$(CHECK_TOP))

# A tool's output goes to its log, whose end is shown on a failure
show_log        = { tail -n 30 $(1); exit 1; }

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit models its RVT cells only. The other thresholds behave alike, so
# the simulator gets copies under their names, made here at run time.
# The empty group holds the physical cells: taps, fillers and decaps.
CELL_MODELS     := $(PLATFORM_DIR)/verilog/stdcell
CELL_GROUPS     := AO INVBUF OA SEQ SIMPLE empty
CELL_COPIES     := $(foreach vt,L SL,$(foreach group,$(CELL_GROUPS),$(CHECKS)/cells/$(group)_$(vt).v))
CELL_FILES       = $(sort $(wildcard $(CELL_MODELS)/asap7sc7p5t_*_RVT_TT_*.v)) $(CELL_MODELS)/empty.v $(CELL_COPIES)

cell_source     = $(if $(filter empty,$(1)),$(CELL_MODELS)/empty.v,$(wildcard $(CELL_MODELS)/asap7sc7p5t_$(1)_RVT_TT_*.v))

$(CHECKS)/cells/%_L.v:
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(call cell_source,$*) > $@

$(CHECKS)/cells/%_SL.v:
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(call cell_source,$*) > $@

# ----------------------------------------------------------------------------
# Reset simulation
# ----------------------------------------------------------------------------

RESET_DIR       := $(CHECKS)/reset
RESET_RTL        = $(CHECK_RTL) $(SRAM_MODEL) scripts/models/icg_cell.sv
RESET_LANE_SYNTH = $(call level_netlist_v,$(CHECK_LANE))
RESET_TOP_SYNTH  = $(call level_netlist_v,$(CHECK_TOP))

# reset_sim folder name simulation bench files: writes the file list, runs
# it and keeps the verdict line
define reset_sim
	@mkdir -p $(1)
	@for file in $(5); do test -f $$file || { echo "reset sim: no $$file"; exit 1; }; done
	@printf '%s\n' $(5) > $(1)/$(2).f
	$(call $(3),$(1)/$(2).f,$(4)) > $(1)/$(2).log 2>&1 || $(call show_log,$(1)/$(2).log)
	@grep -h '^reset check' $(1)/$(2).log | sed 's/^/$(2): /'
endef

.PHONY: reset-top-rtl reset-lane-rtl reset-lane-synth reset-top-synth
check-reset-sim: reset-top-rtl reset-lane-rtl reset-lane-synth reset-top-synth

reset-top-rtl:
	$(call reset_sim,$(RESET_DIR),top_rtl,sim_rtl,reset_top_tb,$(RESET_RTL) scripts/reset_top_tb.sv)

reset-lane-rtl:
	$(call reset_sim,$(RESET_DIR),lane_rtl,sim_rtl,reset_lane_tb,$(RESET_RTL) scripts/reset_lane_tb.sv)

reset-lane-synth: $(CELL_COPIES)
	$(call reset_sim,$(RESET_DIR),lane_synth,sim_gate,reset_lane_tb,$(CELL_FILES) $(firstword $(RTL_FILES)) \
	  $(SRAM_MODEL) $(RESET_LANE_SYNTH) scripts/reset_lane_tb.sv)

reset-top-synth: $(CELL_COPIES)
	$(call reset_sim,$(RESET_DIR),top_synth,sim_gate,reset_top_tb,$(CELL_FILES) $(firstword $(RTL_FILES)) \
	  $(SRAM_MODEL) $(RESET_LANE_SYNTH) $(RESET_TOP_SYNTH) scripts/reset_top_tb.sv)

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

SCAN_DIR        := $(CHECKS)/scan
SCAN_LANE       ?= $(call level_netlist,$(CHECK_LANE))
SCAN_TOP        ?= $(call level_netlist,$(CHECK_TOP))

# scan_chains folder level netlist: chain lengths and inversions traced in
# the netlist, as a table and as simulator arguments
define scan_chains
	@mkdir -p $(1)
	@test -f "$(3)" || { echo "scan: no stitched netlist of $(2)"; exit 1; }
	DESIGN=$(call level_module,$(2)) LEVEL=$(2) NETLIST=$(3) LANE_LEF=$(call lane_lef) \
	  LANE_CHAINS=$(1)/$(CHECK_LANE)_chains.rpt OUT=$(1)/$(2)_chains.rpt OUT_ARGS=$(1)/$(2)_chains.args $(sram_env) \
	  $(CHECK_RUN) scripts/scan_chains.tcl > $(1)/$(2)_chains.log 2>&1 || $(call show_log,$(1)/$(2)_chains.log)
	@grep -h '^scan chains' $(1)/$(2)_chains.log
endef

# scan_sim folder level bench files: the flush, with the traced chains
define scan_sim
	@printf '%s\n' $(CELL_FILES) $(firstword $(RTL_FILES)) $(4) > $(1)/$(2).f
	@cat $(1)/$(2)_chains.args >> $(1)/$(2).f
	$(call sim_gate,$(1)/$(2).f,$(3)) > $(1)/$(2).log 2>&1 || $(call show_log,$(1)/$(2).log)
	@grep -h '^scan' $(1)/$(2).log
endef

.PHONY: scan-$(CHECK_LANE) scan-$(CHECK_TOP)
check-scan: scan-$(CHECK_LANE) scan-$(CHECK_TOP)

scan-$(CHECK_LANE): $(CELL_COPIES)
	$(call scan_chains,$(SCAN_DIR),$(CHECK_LANE),$(SCAN_LANE))
	$(call scan_sim,$(SCAN_DIR),$(CHECK_LANE),scan_lane_tb,$(SCAN_LANE) scripts/scan_chain_check.sv scripts/scan_lane_tb.sv)

scan-$(CHECK_TOP): scan-$(CHECK_LANE)
	$(call scan_chains,$(SCAN_DIR),$(CHECK_TOP),$(SCAN_TOP))
	$(call scan_sim,$(SCAN_DIR),$(CHECK_TOP),scan_top_tb,$(SRAM_MODEL) $(SCAN_LANE) $(SCAN_TOP) \
	  scripts/scan_chain_check.sv scripts/scan_top_tb.sv)

# ----------------------------------------------------------------------------
# Clock and Gray-bus reports
# ----------------------------------------------------------------------------

CLOCK_DIR       := $(CHECKS)/clocks
GRAY_DIR        := $(CHECKS)/gray

# level_env level corner: the database, constraints, views and wires of a
# level at a corner
level_env       = DESIGN=$(call level_module,$(1)) LEVEL=$(1) CORNER=$(2) IN_DB=$(call level_db,$(1)) \
                  SDC=$(call func_sdc,$(1)) LANE_LIB=$(call lane_lib,$(2)) LANE_LEF=$(call lane_lef) \
                  SPEF=$(call report_spef,$(1),$(2)) $(sram_env)

# The top adds each partition's own latency, so the partition runs first
define clock_rules
.PHONY: clocks-$(1)-$(2)
report-clocks: clocks-$(1)-$(2)
clocks-$(1)-$(2): $(if $(filter $(CHECK_TOP),$(1)),clocks-$(CHECK_LANE)-$(2))
	@mkdir -p $(CLOCK_DIR)
	@test -n "$$(call level_db,$(1))" || { echo "clock report: no layout of $(1)"; exit 1; }
	$$(call level_env,$(1),$(2)) LANE_CLOCKS=$(CLOCK_DIR)/$(CHECK_LANE)_$(2).rpt \
	  OUT=$(CLOCK_DIR)/$(1)_$(2).rpt OUT_SINKS=$(CLOCK_DIR)/$(1)_$(2)_sinks.rpt \
	  $$(CHECK_RUN) scripts/clock_report.tcl > $(CLOCK_DIR)/$(1)_$(2).log 2>&1 || $$(call show_log,$(CLOCK_DIR)/$(1)_$(2).log)
	@cat $(CLOCK_DIR)/$(1)_$(2).rpt
endef

$(foreach corner,$(CHECK_CORNERS),$(eval $(call clock_rules,$(CHECK_LANE),$(corner))))
$(foreach corner,$(CHECK_CORNERS),$(eval $(call clock_rules,$(CHECK_TOP),$(corner))))

# The Gray pointers cross inside the partition, which is the same layout in
# all four places
define gray_rules
.PHONY: gray-$(1)
report-gray: gray-$(1)
gray-$(1):
	@mkdir -p $(GRAY_DIR)
	@test -n "$$(call level_db,$(CHECK_LANE))" || { echo "gray report: no layout of $(CHECK_LANE)"; exit 1; }
	$$(call level_env,$(CHECK_LANE),$(1)) OUT=$(GRAY_DIR)/$(CHECK_LANE)_$(1).rpt \
	  $$(CHECK_RUN) scripts/gray_report.tcl > $(GRAY_DIR)/$(CHECK_LANE)_$(1).log 2>&1 || $$(call show_log,$(GRAY_DIR)/$(CHECK_LANE)_$(1).log)
	@cat $(GRAY_DIR)/$(CHECK_LANE)_$(1).rpt
endef

$(foreach corner,$(CHECK_CORNERS),$(eval $(call gray_rules,$(corner))))

# flat_levels folder name corner mode: both levels flat on sign-off's layout
# netlists and extraction
flat_levels     = $(call flat_env,$(1),$(2),$(3),$(4),$(call signoff_netlist,$(CHECK_TOP)),$(call signoff_netlist,$(CHECK_LANE)),\
                  $(call mode_sdc,$(CHECK_TOP),$(4)),$(call mode_sdc,$(CHECK_LANE),$(4)),$(call signoff_spef,$(CHECK_TOP),$(3)),\
                  $(call signoff_spef,$(CHECK_LANE),$(3))) TOP_LEVEL=$(CHECK_TOP) $(sram_env)

# Clocks and Gray buses across the hierarchy, on both levels linked flat.
# Every partition register counts as a sink, in place of the partition's
# latency range at its clock pin.
define flat_report_rules
.PHONY: clocks-flat-$(1) gray-flat-$(1)
report-clocks: clocks-flat-$(1)
report-gray: gray-flat-$(1)
clocks-flat-$(1):
	@mkdir -p $(CLOCK_DIR)
	$$(call flat_levels,$(CLOCK_DIR),flat_$(1),$(1),func) OUT_SINKS=$(CLOCK_DIR)/flat_$(1)_sinks.rpt \
	  $$(CHECK_RUN) scripts/flat_clocks.tcl > $(CLOCK_DIR)/flat_$(1).log 2>&1 || $$(call show_log,$(CLOCK_DIR)/flat_$(1).log)
	@cat $(CLOCK_DIR)/flat_$(1).rpt
gray-flat-$(1):
	@mkdir -p $(GRAY_DIR)
	$$(call flat_levels,$(GRAY_DIR),flat_$(1),$(1),func) \
	  $$(CHECK_RUN) scripts/flat_gray.tcl > $(GRAY_DIR)/flat_$(1).log 2>&1 || $$(call show_log,$(GRAY_DIR)/flat_$(1).log)
	@cat $(GRAY_DIR)/flat_$(1).rpt
endef

$(foreach corner,$(CHECK_CORNERS),$(eval $(call flat_report_rules,$(corner))))

# ----------------------------------------------------------------------------
# Targets and IR split
# ----------------------------------------------------------------------------

TARGET_DIR      := $(CHECKS)/targets
IR_DIR          := $(CHECKS)/ir

define target_rules
.PHONY: targets-$(1)
report-targets: targets-$(1)
targets-$(1):
	@mkdir -p $(TARGET_DIR)
	@test -n "$$(call level_db,$(1))" || { echo "targets report: no layout of $(1)"; exit 1; }
	DESIGN=$(call level_module,$(1)) LEVEL=$(1) IN_DB=$$(call level_db,$(1)) OUT=$(TARGET_DIR)/$(1).rpt \
	  $$(CHECK_RUN) scripts/targets_report.tcl > $(TARGET_DIR)/$(1).log 2>&1 || $$(call show_log,$(TARGET_DIR)/$(1).log)
	@cat $(TARGET_DIR)/$(1).rpt
endef

$(eval $(call target_rules,$(CHECK_LANE)))
$(eval $(call target_rules,$(CHECK_TOP)))

# Spare cells of each level by domain and kind, against the clusters that
# the table lists. The check fails on a missing, unfixed, resized, unclocked,
# gated or untied spare, or a spare flop off its domain's chain.
SPARE_DIR       := $(CHECKS)/spares
SPARE_CLUSTERS  := scripts/spare_clusters.tsv
SPARES_USED     ?=
spares_used     = $(SPARES_USED)

define spare_rules
.PHONY: spares-$(1)
check-spares: spares-$(1)
spares-$(1):
	@mkdir -p $(SPARE_DIR)
	@test -n "$$(call level_db,$(1))" || { echo "spare check: no layout of $(1)"; exit 1; }
	DESIGN=$(call level_module,$(1)) LEVEL=$(1) IN_DB=$$(call level_db,$(1)) CLUSTERS=$(SPARE_CLUSTERS) \
	  USED=$(call spares_used,$(1)) OUT=$(SPARE_DIR)/$(1).rpt \
	  $$(CHECK_RUN) scripts/spare_check.tcl > $(SPARE_DIR)/$(1).log 2>&1 || \
	  { cat $(SPARE_DIR)/$(1).rpt 2>/dev/null || tail -n 20 $(SPARE_DIR)/$(1).log; exit 1; }
	@cat $(SPARE_DIR)/$(1).rpt
endef

$(eval $(call spare_rules,$(CHECK_LANE)))
$(eval $(call spare_rules,$(CHECK_TOP)))

# Placed cells by class, repair cells by class, cause and stage, and the nets
# across the band beside each SRAM pair. All are figures without a verdict.
CELL_DIR        := $(CHECKS)/cells
cell_log_dir     = $(BUILD)/$(1)/logs

define cell_rules
.PHONY: cells-$(1)
report-cells: cells-$(1)
cells-$(1):
	@test -n "$$(call level_db,$(1))" || { echo "cell counts: no layout of $(1)"; exit 1; }
	LEVEL=$(1) IN_DB=$$(call level_db,$(1)) OUT=$(CELL_DIR)/$(1).rpt \
	  $$(CHECK_RUN) scripts/cell_counts.tcl > $(CELL_DIR)/$(1).log 2>&1 || $$(call show_log,$(CELL_DIR)/$(1).log)
	@cat $(CELL_DIR)/$(1).rpt
	LEVEL=$(1) IN_DB=$$(call level_db,$(1)) OUT=$(CELL_DIR)/$(1)_repair.rpt \
	  $$(CHECK_RUN) scripts/repair_cells.tcl > $(CELL_DIR)/$(1)_repair.log 2>&1 || $$(call show_log,$(CELL_DIR)/$(1)_repair.log)
	$(PYTHON) scripts/repair_stages.py $(call cell_log_dir,$(1)) $$($(2)) > $(CELL_DIR)/$(1)_stages.rpt
	@cat $(CELL_DIR)/$(1)_repair.rpt $(CELL_DIR)/$(1)_stages.rpt
endef

$(eval $(call cell_rules,$(CHECK_LANE),LANE_STAGES))
$(eval $(call cell_rules,$(CHECK_TOP),TOP_STAGES))

# The released top is cut beside each SRAM pair and in each channel, the
# derivative's at every upright cut of its band
BAND_REPORT     := $(if $(CHECK_VARIANT),band_cuts,band_crossings)

.PHONY: report-band
report-band:
	@mkdir -p $(CELL_DIR)
	@test -n "$(call level_db,$(CHECK_TOP))" || { echo "band crossings: no layout of $(CHECK_TOP)"; exit 1; }
	IN_DB=$(call level_db,$(CHECK_TOP)) REPORT=$(CELL_DIR)/$(BAND_REPORT).rpt \
	  $(CHECK_RUN) scripts/$(BAND_REPORT).tcl > $(CELL_DIR)/$(BAND_REPORT).log 2>&1 || $(call show_log,$(CELL_DIR)/$(BAND_REPORT).log)
	@head -n 10 $(CELL_DIR)/$(BAND_REPORT).rpt

# The drops are sign-off's figures from its last whole run of each level,
# and the top's SRAMs are counted in that run's power table
check-ir-split:
	$(PYTHON) scripts/ir_split.py $(SIGNOFF_RUNS) signoff $(IR_DIR)/ir_split.rpt \
	  --levels $(CHECK_LANE) $(CHECK_TOP) --macro $(CHECK_SRAM) --macros $(CHECK_SRAMS)

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

FLAT_DIR        := $(CHECKS)/flat

# flat_run folder name corner mode top-netlist lane-netlist top-sdc lane-sdc
# top-spef lane-spef
flat_env        = CORNER=$(strip $(3)) MODE=$(strip $(4)) TOP_NETLIST=$(strip $(5)) LANE_NETLIST=$(strip $(6)) \
                  TOP_SDC=$(strip $(7)) LANE_SDC=$(strip $(8)) TOP_SPEF=$(strip $(9)) LANE_SPEF=$(strip $(10)) \
                  OUT=$(strip $(1))/$(strip $(2)).rpt

define flat_rules
.PHONY: flat-$(1)-$(2)
flat-timing: flat-$(1)-$(2)
flat-$(1)-$(2):
	@mkdir -p $(FLAT_DIR)
	$$(call flat_levels,$(FLAT_DIR),$(1)_$(2),$(2),$(1)) \
	  $$(CHECK_RUN) scripts/flat_timing.tcl > $(FLAT_DIR)/$(1)_$(2).log 2>&1 || $$(call show_log,$(FLAT_DIR)/$(1)_$(2).log)
	@cat $(FLAT_DIR)/$(1)_$(2).rpt
endef

$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(eval $(call flat_rules,$(mode),$(corner)))))

# ----------------------------------------------------------------------------
# Shift hold behind the clock gates
# ----------------------------------------------------------------------------

# Scan-input hold of every register behind a clock gate, in shift at FF, on
# sign-off's layout and extraction with the kit's Liberty. It fails on a scan
# input that the open timer leaves untimed, as it does where a constant holds
# a gate's test pin high.
GATED_DIR       := $(CHECKS)/gated
GATED_RUN        = $(VIEWER_TOOL) -threads $(CHECK_THREADS) -no_splash -no_init -exit

# gated_env level, shift constraints, report
gated_env       = DESIGN=$(call level_module,$(1)) CORNER=ff $(sram_env) IN_DB=$(SIGNOFF_RUNS)/$(1)/layout/final.odb \
                  SPEF=$(call signoff_spef,$(1),ff) SDC=$(2) LANE_LIB=$(call lane_lib,ff) REPORT=$(3)

define gated_rules
.PHONY: gated-$(1)
check-gated-hold: gated-$(1)
gated-$(1):
	@mkdir -p $(GATED_DIR)
	$$(call gated_env,$(1),$(call mode_sdc,$(1),shift),$(GATED_DIR)/$(1)_shift_ff.rpt) \
	  $$(GATED_RUN) scripts/gated_hold.tcl > $(GATED_DIR)/$(1).log 2>&1 || $$(call show_log,$(GATED_DIR)/$(1).log)
	@sed -n 2,3p $(GATED_DIR)/$(1)_shift_ff.rpt
endef

$(eval $(call gated_rules,$(CHECK_LANE)))
$(eval $(call gated_rules,$(CHECK_TOP)))

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each check runs on an input of tests/cases that it must reject. The target
# fails when a check passes there, or fails without its own message.
CASE_DIR        := $(CHECKS)/cases
CASES           := tests/cases

# expect_failure log message command
define expect_failure
	@mkdir -p $(dir $(1))
	@if $(3) > $(1) 2>&1; then echo "passed on its bad input: $(1)"; exit 1; fi
	@grep -q '$(2)' $(1) || { tail -n 20 $(1); echo "failed without '$(2)': $(1)"; exit 1; }
	@echo "failed as it must: $$(grep -m1 '$(2)' $(1))"
endef

.PHONY: bad-reset-sim bad-scan bad-clocks bad-gray bad-flat-clocks bad-flat-clocks-ram16 bad-flat-gray \
        bad-targets bad-ir-split bad-ir-split-ram16 bad-flat-timing bad-flat-timing-shift
check-bad-inputs: bad-reset-sim bad-scan bad-clocks bad-gray bad-flat-clocks bad-flat-clocks-ram16 \
                  bad-flat-gray bad-targets bad-ir-split bad-ir-split-ram16 bad-flat-timing bad-flat-timing-shift \
                  bad-lags-per-cycle bad-gated-hold bad-ports

# The RTL with seed_valid left out of the seed stage's reset
bad-reset-sim:
	@rm -rf $(CASE_DIR)/reset && mkdir -p $(CASE_DIR)/reset
	@cp -r rtl $(CASE_DIR)/reset/rtl
	patch -s -p1 -d $(CASE_DIR)/reset < $(CASES)/reset_sim/seed_valid_not_reset.patch
	@printf '%s\n' $(patsubst rtl/%,$(CASE_DIR)/reset/rtl/%,$(RTL_FILES)) model/fakeram_256x64.sv \
	  scripts/models/icg_cell.sv scripts/reset_top_tb.sv > $(CASE_DIR)/reset/top_rtl.f
	$(call expect_failure,$(CASE_DIR)/reset/top_rtl.log,reset check failed,$(call sim_rtl,$(CASE_DIR)/reset/top_rtl.f,reset_top_tb))

# A partition netlist in which one flop of chain 0 has its scan enable low
bad-scan: $(CELL_COPIES)
	$(call scan_chains,$(CASE_DIR)/scan,tdr_lane,$(CASES)/scan/tdr_lane_scan_enable_low.v)
	@printf '%s\n' $(CELL_FILES) $(firstword $(RTL_FILES)) $(CASES)/scan/tdr_lane_scan_enable_low.v \
	  scripts/scan_chain_check.sv scripts/scan_lane_tb.sv > $(CASE_DIR)/scan/tdr_lane.f
	@cat $(CASE_DIR)/scan/tdr_lane_chains.args >> $(CASE_DIR)/scan/tdr_lane.f
	$(call expect_failure,$(CASE_DIR)/scan/tdr_lane.log,scan check failed,$(call sim_gate,$(CASE_DIR)/scan/tdr_lane.f,scan_lane_tb))

# A core clock with one branch twelve buffers deep
bad-clocks:
	$(call expect_failure,$(CASE_DIR)/clocks/tdr_lane.log,miss their limits,DESIGN=tdr_lane CORNER=ss \
	  IN_DB=$(CASES)/clock_report/skewed_tree.v SDC=$(CASES)/clock_report/skewed_tree.sdc \
	  OUT=$(CASE_DIR)/clocks/tdr_lane.rpt OUT_SINKS=$(CASE_DIR)/clocks/tdr_lane_sinks.rpt \
	  $(CHECK_RUN) scripts/clock_report.tcl)

# One Gray pointer bit sixteen buffers behind the others
bad-gray:
	$(call expect_failure,$(CASE_DIR)/gray/tdr_lane.log,gray report: 1 misses,DESIGN=tdr_lane CORNER=ss \
	  IN_DB=$(CASES)/gray_report/slow_bit.v SDC=$(CASES)/gray_report/slow_bit.sdc \
	  OUT=$(CASE_DIR)/gray/tdr_lane.rpt $(CHECK_RUN) scripts/gray_report.tcl)

# A partition whose core clock flop sits twelve buffers below its pin, in a
# top without SRAMs
bad-flat-clocks:
	$(call expect_failure,$(CASE_DIR)/clocks/flat_ss.log,flat clock report: 1 misses,\
	  $(call flat_env,$(CASE_DIR)/clocks,flat_ss,ss,func,$(CASES)/flat_clocks/top.v,$(CASES)/flat_clocks/lane.v,\
	  $(CASES)/flat_clocks/top.sdc,$(CASES)/flat_clocks/lane.sdc,$(CASES)/flat_clocks/top.spef,$(CASES)/flat_clocks/lane.spef) \
	  SRAM_COUNT=0 OUT_SINKS=$(CASE_DIR)/clocks/flat_ss_sinks.rpt $(CHECK_RUN) scripts/flat_clocks.tcl)

# A derivative top with fifteen of its sixteen SRAMs, one of them twelve
# buffers behind the registers
bad-flat-clocks-ram16:
	$(call expect_failure,$(CASE_DIR)/clocks/flat_ram16_ss.log,flat clock report: 2 misses,\
	  $(call flat_env,$(CASE_DIR)/clocks,flat_ram16_ss,ss,func,$(CASES)/flat_clocks_ram16/top.v,\
	  $(CASES)/flat_clocks_ram16/lane.v,$(CASES)/flat_clocks/top.sdc,$(CASES)/flat_clocks/lane.sdc,\
	  $(CASES)/flat_clocks/top.spef,$(CASES)/flat_clocks/lane.spef) \
	  SRAM_MACRO=fakeram7_128x64 SRAM_COUNT=16 OUT_SINKS=$(CASE_DIR)/clocks/flat_ram16_ss_sinks.rpt \
	  $(CHECK_RUN) scripts/flat_clocks.tcl)

# Partitions whose Gray pointer bit 3 passes sixteen buffers more than the
# other bits
bad-flat-gray:
	$(call expect_failure,$(CASE_DIR)/gray/flat_ss.log,flat gray report: 4 misses,\
	  $(call flat_env,$(CASE_DIR)/gray,flat_ss,ss,func,$(CASES)/flat_gray/top.v,$(CASES)/flat_gray/lane.v,\
	  $(CASES)/flat_gray/top.sdc,$(CASES)/flat_gray/lane.sdc,$(CASES)/flat_gray/top.spef,$(CASES)/flat_gray/lane.spef) \
	  $(CHECK_RUN) scripts/flat_gray.tcl)

# A sparse partition of SLVT cells with a wire on M7 and no supply grid
bad-targets:
	$(call expect_failure,$(CASE_DIR)/targets/tdr_lane.log,targets report: 4 misses,DESIGN=tdr_lane \
	  IN_DB=$(CASES)/targets_report/tdr_lane_misses.def OUT=$(CASE_DIR)/targets/tdr_lane.rpt \
	  $(CHECK_RUN) scripts/targets_report.tcl)

# Drops of 0.42% and 1.71%, the top's over its share and the sum over 2%
bad-ir-split:
	$(call expect_failure,$(CASE_DIR)/ir/ir_split.log,ir split: 2 misses,$(PYTHON) scripts/ir_split.py \
	  $(CASES)/ir_split signoff $(CASE_DIR)/ir/ir_split.rpt)

# Drops within their shares, but the derivative top's limits give power to
# the released macro alone, its power table holds fifteen SRAMs, and its
# macro power leaves out the partitions
bad-ir-split-ram16:
	$(call expect_failure,$(CASE_DIR)/ir/ir_split_ram16.log,ir split: 3 misses,$(PYTHON) scripts/ir_split.py \
	  $(CASES)/ir_split_ram16 $(CASES)/ir_split_ram16 $(CASE_DIR)/ir/ir_split_ram16.rpt \
	  --levels tdr_lane_ram16 sigtuna_tdr_ram16 --macro fakeram7_128x64 --macros 16)

# A top flop that feeds each partition's flop behind six clock buffers
bad-flat-timing:
	$(call expect_failure,$(CASE_DIR)/flat/func_ff.log,func at ff misses,\
	  $(call flat_env,$(CASE_DIR)/flat,func_ff,ff,func,$(CASES)/flat_timing/top.v,$(CASES)/flat_timing/lane.v,\
	  $(CASES)/flat_timing/top.sdc,$(CASES)/flat_timing/lane.sdc,$(CASES)/flat_timing/top.spef,$(CASES)/flat_timing/lane.spef) \
	  $(CHECK_RUN) scripts/flat_timing.tcl)

# The same in the shift mode, whose partition constraints find the scan
# enables by filters
bad-flat-timing-shift:
	$(call expect_failure,$(CASE_DIR)/flat/shift_ff.log,shift at ff misses,\
	  $(call flat_env,$(CASE_DIR)/flat,shift_ff,ff,shift,$(CASES)/flat_timing/top.v,$(CASES)/flat_timing/lane.v,\
	  $(CASES)/flat_timing/top.sdc,$(CASES)/flat_timing/lane_shift.sdc,$(CASES)/flat_timing/top.spef,\
	  $(CASES)/flat_timing/lane.spef) $(CHECK_RUN) scripts/flat_timing.tcl)

# The partition's shift constraints with scan_en held in place of the scan
# flops' enables, which leaves the gated registers without a rising clock
.PHONY: bad-gated-hold
bad-gated-hold:
	@mkdir -p $(CASE_DIR)/gated
	sed -e '/^  set_case_analysis 1 $$scan_enables/d' -e '$$a set_case_analysis 1 [get_ports scan_en]' \
	  $(call mode_sdc,$(CHECK_LANE),shift) > $(CASE_DIR)/gated/scan_en_held.sdc
	$(call expect_failure,$(CASE_DIR)/gated/$(CHECK_LANE).log,gated hold: tdr_lane misses,\
	  $(call gated_env,$(CHECK_LANE),$(CASE_DIR)/gated/scan_en_held.sdc,$(CASE_DIR)/gated/$(CHECK_LANE).rpt) \
	  $(GATED_RUN) scripts/gated_hold.tcl)

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Each level's ports, as the RTL elaborates them, against the port table of
# the interface document: section 3 for the tops and section 4 for the
# partitions. Names, directions and widths must agree both ways.
PORT_DIR        := $(CHECKS)/ports
PORT_DOC        := doc/interface.rst
PORT_LEVELS     := $(LANE_LEVELS) $(TOP_LEVELS)
port_section     = $(if $(filter $(TOP_LEVELS),$(1)),Top-level ports,Lane partition ports)

# port_check level, folder, RTL files, document: elaborates the level into the
# folder and compares its ports with the document's table
port_check       = { verilator --json-only -Wno-fatal -Wno-lint -Wno-style \
                     --top-module $(call level_module,$(1)) --Mdir $(2) scripts/models/icg_cell.sv \
                     model/$(call level_sram,$(1)).sv $(3) > $(2).log 2>&1 || { tail -n 20 $(2).log; false; }; } && \
                   $(PYTHON) scripts/port_check.py --doc $(4) --section "$(call port_section,$(1))" \
                     --module $(call level_module,$(1)) --level $(1) $(2)/V$(call level_module,$(1)).tree.json

.PHONY: check-ports bad-ports
check-ports: check-ports-$(CHECK_LANE) check-ports-$(CHECK_TOP)

check-ports-%:
	$(if $(filter $*,$(PORT_LEVELS)),,$(error check-ports-$*: $* is not one of $(PORT_LEVELS)))
	@rm -rf $(PORT_DIR)/$* && mkdir -p $(PORT_DIR)
	@$(call port_check,$*,$(PORT_DIR)/$*,$(call level_rtl,$*),$(PORT_DOC))

# The check must fail on an RTL copy whose package declares one top chain too
# many, on a document copy without the partition's dsk_pop row, on one that
# gives seedK_ready as an output, and on one whose top port section has
# another title
PORT_CASES      := $(CASE_DIR)/ports

# port_case name, file, changed copy: passes when the copy differs
port_case_made   = cmp -s $(2) $(3) && { echo "case $(1): the copy is unchanged"; exit 1; } || true

bad-ports:
	@rm -rf $(PORT_CASES) && mkdir -p $(PORT_CASES)/top_chains
	@cp -r rtl $(PORT_CASES)/top_chains/rtl
	@sed -i 's/TOP_CHAINS     = 2 + LANES/TOP_CHAINS     = 3 + LANES/' $(PORT_CASES)/top_chains/rtl/tdr_pkg.sv
	@$(call port_case_made,top_chains,rtl/tdr_pkg.sv,$(PORT_CASES)/top_chains/rtl/tdr_pkg.sv)
	$(call expect_failure,$(PORT_CASES)/top_chains.log,scan_in .*FAIL  RTL in 11$(,) document in 10,\
	  $(call port_check,sigtuna_tdr,$(PORT_CASES)/top_chains/tree,\
	    $(patsubst rtl/%,$(PORT_CASES)/top_chains/rtl/%,$(RTL_FILES)),$(PORT_DOC)))
	@sed '/^``dsk_pop``/d' $(PORT_DOC) > $(PORT_CASES)/row_missing.rst
	@$(call port_case_made,row_missing,$(PORT_DOC),$(PORT_CASES)/row_missing.rst)
	$(call expect_failure,$(PORT_CASES)/row_missing.log,dsk_pop .*FAIL  not in section 4 ,\
	  $(call port_check,tdr_lane,$(PORT_CASES)/row_missing,$(RTL_FILES),$(PORT_CASES)/row_missing.rst))
	@sed '/^``seedK_ready``/s/ in    1 / out   1 /' $(PORT_DOC) > $(PORT_CASES)/direction.rst
	@$(call port_case_made,direction,$(PORT_DOC),$(PORT_CASES)/direction.rst)
	$(call expect_failure,$(PORT_CASES)/direction.log,seed0_ready .*FAIL  RTL in 1$(,) document out 1,\
	  $(call port_check,sigtuna_tdr,$(PORT_CASES)/direction,$(RTL_FILES),$(PORT_CASES)/direction.rst))
	@sed 's/^3 Top-level ports$$/3 Top ports/' $(PORT_DOC) > $(PORT_CASES)/no_section.rst
	@$(call port_case_made,no_section,$(PORT_DOC),$(PORT_CASES)/no_section.rst)
	$(call expect_failure,$(PORT_CASES)/no_section.log,has 0 sections titled,\
	  $(call port_check,sigtuna_tdr,$(PORT_CASES)/no_section,$(RTL_FILES),$(PORT_CASES)/no_section.rst))

# ----------------------------------------------------------------------------
# Bench at other values of P, outside sign-off
# ----------------------------------------------------------------------------

# The lag masking and the window sums at P = 6, which does not divide 512,
# and at P = 8, which does, against the reference model
LAGS_CHECK_VALUES := 6 8
LAGS_CHECK_TESTS  := workload lags repeat

.PHONY: check-lags-per-cycle
check-lags-per-cycle:
	@failed=0; for lags in $(LAGS_CHECK_VALUES); do \
	  scripts/lags_per_cycle.sh $$lags $(CHECKS)/lags_p$$lags $(LAGS_CHECK_TESTS) || failed=1; \
	done; exit $$failed

# Without the mask, lags of 512 and above at P = 6 wrap onto lags 0 to 3
.PHONY: bad-lags-per-cycle
bad-lags-per-cycle:
	@if LAGS_PATCH=tests/cases/lags_per_cycle/no_mask.patch \
	    scripts/lags_per_cycle.sh 6 $(CHECKS)/lags_bad lags; then \
	  echo "bad-lags-per-cycle: the check passed on an unmasked accumulator"; exit 1; \
	else echo "bad-lags-per-cycle: failed as it should"; fi

# ----------------------------------------------------------------------------
# Power by class and unit
# ----------------------------------------------------------------------------

# The tables of a level's power by class and by unit, from a sign-off run
# that ran the power check (POWER_RUN, default the level's own run under
# build/signoff). The top counts each partition at its own run's power.
POWER_DIR        := $(CHECKS)/power
POWER_BREAKDOWN  := $(PYTHON) scripts/power_breakdown.py
power_run         = $(or $(POWER_RUN),$(BUILD)/signoff/$(1))
power_partition   = $(if $(filter $(TOP_LEVELS),$(1)),--partition tdr_lane=$(or $(POWER_LANE_RUN),$(BUILD)/signoff/$(call level_lane,$(1))))

.PHONY: report-power
report-power-%:
	@mkdir -p $(POWER_DIR)
	$(POWER_BREAKDOWN) --out $(POWER_DIR)/$*.rst --limits signoff/$*.limits.toml $(call power_partition,$*) \
	  --title "$*" $(call power_run,$*) $(BUILD)/$*/final.v

report-power: report-power-$(CHECK_LANE) report-power-$(CHECK_TOP)

# The script must read the hand-written good case and fail on each damaged
# copy of it (tests/cases/power/README.rst)
POWER_CASES      := $(BUILD)/power_cases
POWER_CASE_IN    := tests/cases/power

.PHONY: power-breakdown-cases
power-breakdown-cases:
	@rm -rf $(POWER_CASES)
	@mkdir -p $(POWER_CASES)
	$(POWER_BREAKDOWN) --out $(POWER_CASES)/good.rst $(POWER_CASE_IN)/good $(POWER_CASE_IN)/netlist.v > $(POWER_CASES)/good.log
	@grep -q '^flip-flops behind a clock gate  *1 ' $(POWER_CASES)/good.rst || { echo "good case: gated flop not classed"; exit 1; }
	@grep -q '^clock-tree buffers and inverters  *1 ' $(POWER_CASES)/good.rst || { echo "good case: clock buffer not classed"; exit 1; }
	@for case in number sum missing_instance no_table; do \
	  cp -r $(POWER_CASE_IN)/good $(POWER_CASES)/$$case; \
	done
	@sed -i '/^u_unit.held_q/s/2.0e-5/two/' $(POWER_CASES)/number/power/instances.tsv
	@sed -i 's/"power_mw": \([0-9.]*\)/"power_mw": 2.5/' $(POWER_CASES)/sum/report.json
	@sed -i 's/^_1_\t/_9_\t/' $(POWER_CASES)/missing_instance/power/instances.tsv
	@rm $(POWER_CASES)/no_table/power/instances.tsv
	$(call expect_failure,$(POWER_CASES)/number.log,not a number,\
	  $(POWER_BREAKDOWN) --out $(POWER_CASES)/number.rst $(POWER_CASES)/number $(POWER_CASE_IN)/netlist.v)
	$(call expect_failure,$(POWER_CASES)/sum.log,add up to,\
	  $(POWER_BREAKDOWN) --out $(POWER_CASES)/sum.rst $(POWER_CASES)/sum $(POWER_CASE_IN)/netlist.v)
	$(call expect_failure,$(POWER_CASES)/missing_instance.log,is not in,\
	  $(POWER_BREAKDOWN) --out $(POWER_CASES)/missing_instance.rst $(POWER_CASES)/missing_instance $(POWER_CASE_IN)/netlist.v)
	$(call expect_failure,$(POWER_CASES)/no_table.log,no .*instances.tsv,\
	  $(POWER_BREAKDOWN) --out $(POWER_CASES)/no_table.rst $(POWER_CASES)/no_table $(POWER_CASE_IN)/netlist.v)
