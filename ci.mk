# ============================================================================
# ci.mk
# Continuous integration target and its steps
# ============================================================================

CI_DIR          := build/ci
CI_THREADS      := 4
SIGNOFF_RUN     := signoff run -j $(CI_THREADS)
,               := ,

# Mutants run on most of the machine, since each draw repeats every run
CI_MUTANTS      ?= 1
MUTANT_RUN      := signoff run -j 12

# ----------------------------------------------------------------------------
# Known misses of the floorplan check
# ----------------------------------------------------------------------------

# A listed miss is still checked and printed. The check fails once a listed
# miss passes, so that its row is then removed.
#
#   sigtuna_tdr.utilization   The SRAMs stand upright, because turned ones
#                             left 2,383 router violations at their M4 pins,
#                             so the top's cells and SRAMs fill 40.8% after
#                             routing against 52%. The pending list gives
#                             the cause.
#   sigtuna_tdr.aspect        The upright SRAM row makes the band 47.5 um
#                             tall, so the die is 2.63 times as wide as tall
#                             against about five.
#   sigtuna_tdr_ram16.utilization
#                             The derivative's band is 33.48 um tall over
#                             the width of the four partitions, as the nets
#                             across its SRAM pairs need, so its cells and
#                             SRAMs fill 44.0% after routing against 52%.
FLOORPLAN_MISSES := sigtuna_tdr.utilization sigtuna_tdr.aspect sigtuna_tdr_ram16.utilization

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

# ci_step name, command: the output goes to the step's log, of which the end
# is shown on a failure
define ci_step
	@start=$$(date +%s); \
	if $(2) > $(CI_DIR)/logs/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$verdict = FAIL ]; then tail -n 15 $(CI_DIR)/logs/$(1).log | sed 's/^/    /'; fi; \
	printf '%-5s %-24s %5d s   %s\n' $$verdict $(1) $$seconds $(CI_DIR)/logs/$(1).log | tee -a $(CI_DIR)/results.txt

endef

CI_MAKE = $(MAKE) --no-print-directory NUM_THREADS=$(CI_THREADS)

# Every step runs whatever failed before it, and its own exit code decides
.PHONY: ci
ci: NUM_THREADS := $(CI_THREADS)
ci:
	@rm -rf $(CI_DIR)/logs $(CI_DIR)/results.txt $(CI_DIR)/summary.txt
	@mkdir -p $(CI_DIR)/logs
	$(call ci_step,signoff-sigtuna_tdr,$(SIGNOFF_RUN) signoff/sigtuna_tdr.toml --only lock$(,)design$(,)bench --out $(CI_DIR)/signoff_top)
	$(call ci_step,signoff-tdr_lane,$(SIGNOFF_RUN) signoff/tdr_lane.toml --only lock$(,)design$(,)bench --out $(CI_DIR)/signoff_lane)
	$(call ci_step,ram16-sram-check,$(CI_MAKE) ram16-sram-check)
	$(call ci_step,abort-mutants,$(CI_MAKE) abort-mutants)
	$(call ci_step,signoff-ram16,$(SIGNOFF_RUN) signoff/sigtuna_tdr_ram16.toml --only lock$(,)design$(,)bench --out $(CI_DIR)/signoff_top_ram16)
	$(call ci_step,ports,$(CI_MAKE) -k $(addprefix check-ports-,$(LANE_LEVELS) $(TOP_LEVELS)))
	$(call ci_step,ports-cases,$(CI_MAKE) bad-ports)
ifeq ($(CI_MUTANTS),1)
	$(call ci_step,mutants-sigtuna_tdr,$(MUTANT_RUN) signoff/sigtuna_tdr.toml --only mutants$(,)coverage --out $(CI_DIR)/mutants_top)
	$(call ci_step,mutants-tdr_lane,$(MUTANT_RUN) signoff/tdr_lane.toml --only mutants$(,)coverage --out $(CI_DIR)/mutants_lane)
	$(call ci_step,mutants-ram16,$(MUTANT_RUN) signoff/sigtuna_tdr_ram16.toml --only mutants$(,)coverage --out $(CI_DIR)/mutants_top_ram16)
else
	@echo "OFF   mutants                  until the testbench passes (CI_MUTANTS=1)"
endif
	$(call ci_step,flow-tdr_lane,$(CI_MAKE) ci-flow)
	$(call ci_step,equiv-tdr_lane,$(CI_MAKE) equiv-tdr_lane)
	$(call ci_step,early-tdr_lane,$(CI_MAKE) early-tdr_lane)
	$(call ci_step,early-sigtuna_tdr,$(CI_MAKE) early-sigtuna_tdr)
	$(call ci_step,floorplan-tdr_lane,$(CI_MAKE) floorplan-check-tdr_lane)
	$(call ci_step,floorplan-sigtuna_tdr,$(CI_MAKE) floorplan-check-sigtuna_tdr)
	$(call ci_step,floorplan-cases,$(CI_MAKE) floorplan-cases)
	$(call ci_step,floorplan-lane_ram16,$(CI_MAKE) floorplan-check-tdr_lane_ram16)
	$(call ci_step,floorplan-top_ram16,$(CI_MAKE) floorplan-check-sigtuna_tdr_ram16)
	$(call ci_step,floorplan-cases-ram16,$(CI_MAKE) floorplan-cases-ram16)
	$(call ci_step,spares-cases,$(CI_MAKE) spares-cases)
	$(call ci_step,constraint-copies,scripts/ram16_sdc.sh --check)
	$(call ci_step,power-breakdown-cases,$(CI_MAKE) power-breakdown-cases)
	@passed=$$(grep -c '^PASS' $(CI_DIR)/results.txt); \
	failed=$$(grep -c '^FAIL' $(CI_DIR)/results.txt); \
	echo "$$passed passed, $$failed failed" | tee $(CI_DIR)/summary.txt; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The netlist of the CI flow, with scan_en held at 0 and the scan outputs
# left out on both sides
EQUIV_LIBS      = $(foreach vt,$(VTS),$(foreach group,INVBUF SIMPLE AO OA SEQ,\
                    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

.PHONY: equiv-tdr_lane
equiv-tdr_lane: $(LANE_DIR)/scan_stitch.odb
	RTL_FILES="$(RTL_FILES)" LIBERTY="$(strip $(EQUIV_LIBS))" CLOCKS="rx_clk core_clk" \
	SCAN_ENABLES=scan_en SCAN_OUTPUTS=scan_out THREADS=$(CI_THREADS) WALL_S=900 \
	  tools/equiv.sh tdr_lane $(LANE_DIR)/scan_stitch.v $(LANE_DIR)/synth/stages $(CI_DIR)/equiv

# ----------------------------------------------------------------------------
# Early sign-off
# ----------------------------------------------------------------------------

.PHONY: early-tdr_lane early-sigtuna_tdr
early-tdr_lane: $(LANE_DIR)/scan_stitch.odb
	$(SIGNOFF_RUN) signoff/tdr_lane.toml --early $(LANE_DIR)/scan_stitch.def --out $(CI_DIR)/early_lane

# The top is not placed before its early run, which takes its netlist and
# the partition's views
early-sigtuna_tdr: $(TOP_DIR)/synth/sigtuna_tdr.v $(LANE_LEF) $(LANE_LIB)
	$(SIGNOFF_RUN) signoff/sigtuna_tdr.toml -D lane_views=$(LANE_DIR)/views \
	  -D func_sdc=$(call synth_sdc,sigtuna_tdr) -D shift_sdc=$(subst _func.sdc,_shift.sdc,$(call synth_sdc,sigtuna_tdr)) \
	  --early $(TOP_DIR)/synth/sigtuna_tdr.v --out $(CI_DIR)/early_top

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------

# floorplan_check level, DEF, settings, misses
floorplan_check = DESIGN=$(call level_module,$(1)) LEVEL=$(1) DEF=$(2) SETTINGS=$(3) MISSES="$(4)" \
  SRAM_MACRO=$(call level_sram,$(1)) SRAM_COUNT=$(call level_srams,$(1)) SRAM_LEF=$(call sram_lef,$(1)) \
  LANE_LEF=$(call views_lef,$(1)) $(LAYOUT_RUN) scripts/check_floorplan.tcl

.PHONY: floorplan-check-tdr_lane floorplan-check-sigtuna_tdr floorplan-cases
floorplan-check-tdr_lane: $(LANE_DIR)/scan_stitch.odb
	$(call floorplan_check,tdr_lane,$(LANE_DIR)/scan_stitch.def,flow/setup.tcl,$(FLOORPLAN_MISSES))

floorplan-check-sigtuna_tdr: $(TOP_DIR)/detail_place.odb
	$(call floorplan_check,sigtuna_tdr,$(TOP_DIR)/detail_place.def,flow/setup.tcl,$(FLOORPLAN_MISSES))

# The ram16 derivative
LANE_RAM16_DIR  := $(BUILD)/tdr_lane_ram16
TOP_RAM16_DIR   := $(BUILD)/sigtuna_tdr_ram16

.PHONY: floorplan-check-tdr_lane_ram16 floorplan-check-sigtuna_tdr_ram16 floorplan-cases-ram16
floorplan-check-tdr_lane_ram16: $(LANE_RAM16_DIR)/scan_stitch.odb
	$(call floorplan_check,tdr_lane_ram16,$(LANE_RAM16_DIR)/scan_stitch.def,flow/setup.tcl,$(FLOORPLAN_MISSES))

floorplan-check-sigtuna_tdr_ram16: $(TOP_RAM16_DIR)/detail_place.odb
	$(call floorplan_check,sigtuna_tdr_ram16,$(TOP_RAM16_DIR)/detail_place.def,flow/setup.tcl,$(FLOORPLAN_MISSES))

# ----------------------------------------------------------------------------
# Inputs that the floorplan check must reject
# ----------------------------------------------------------------------------

# bad_def case: the placed partition, damaged by the case's script
bad_def = DEF=$(LANE_DIR)/scan_stitch.def BAD_DEF=$(CI_DIR)/cases/$(1).def \
  $(LAYOUT_RUN) tests/cases/$(1).tcl > $(CI_DIR)/cases/$(1).make.log 2>&1

# bad_def_top case: the placed top, damaged by the case's script
bad_def_top = DEF=$(TOP_DIR)/detail_place.def BAD_DEF=$(CI_DIR)/cases/$(1).def \
  SRAM_LEF=$(SRAM_LEF) LANE_LEF=$(LANE_LEF) $(LAYOUT_RUN) tests/cases/$(1).tcl > $(CI_DIR)/cases/$(1).make.log 2>&1

# bad_input case, item, DEF, settings[, level[, environment]]: passes only
# when the check fails on the named item
define bad_input
	@echo "case $(1): expect $(or $(5),tdr_lane).$(2) to fail"
	@if $(6) $(call floorplan_check,$(or $(5),tdr_lane),$(3),$(4),) > $(CI_DIR)/cases/$(1).log 2>&1; then \
	  echo "  the check passed"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL|MISS)|^        ' $(CI_DIR)/cases/$(1).log | sed 's/^/  /'
	@grep -q '^FAIL  $(or $(5),tdr_lane)\.$(2) ' $(CI_DIR)/cases/$(1).log || { echo "  $(or $(5),tdr_lane).$(2) did not fail"; exit 1; }

endef

floorplan-cases: $(LANE_DIR)/scan_stitch.odb $(TOP_DIR)/detail_place.odb
	@mkdir -p $(CI_DIR)/cases
	@$(call bad_def,pins_lane_valid_north)
	$(call bad_input,pins_lane_valid_north,pins,$(CI_DIR)/cases/pins_lane_valid_north.def,flow/setup.tcl)
	@$(call bad_def,scan_chains_crossed)
	$(call bad_input,scan_chains_crossed,scan,$(CI_DIR)/cases/scan_chains_crossed.def,flow/setup.tcl)
	$(call bad_input,layers_partition_m7,layers,$(LANE_DIR)/scan_stitch.def,tests/cases/layers_partition_m7.tcl)
	@$(call bad_def_top,aspect_top_square)
	$(call bad_input,aspect_top_square,aspect,$(CI_DIR)/cases/aspect_top_square.def,flow/setup.tcl,sigtuna_tdr)

# The derivative's placed top short of one SRAM, and a copy of the flow whose
# floorplan script of the derivative's partition routes on M7. The released
# partition, which does not run that script, must pass on the same copy.
CASE_FLOW       := $(abspath $(CI_DIR)/cases/flow_ram16)

floorplan-cases-ram16: $(LANE_DIR)/scan_stitch.odb $(LANE_RAM16_DIR)/scan_stitch.odb $(TOP_RAM16_DIR)/detail_place.odb
	@mkdir -p $(CI_DIR)/cases
	@DEF=$(TOP_RAM16_DIR)/detail_place.def BAD_DEF=$(CI_DIR)/cases/srams_top_ram16_missing.def \
	  SRAM_LEF=$(call sram_lef,sigtuna_tdr_ram16) LANE_LEF=$(call views_lef,sigtuna_tdr_ram16) \
	  $(LAYOUT_RUN) tests/cases/srams_top_ram16_missing.tcl > $(CI_DIR)/cases/srams_top_ram16_missing.make.log 2>&1
	$(call bad_input,srams_top_ram16_missing,keepout,$(CI_DIR)/cases/srams_top_ram16_missing.def,flow/setup.tcl,sigtuna_tdr_ram16)
	@rm -rf $(CASE_FLOW) && cp -r flow $(CASE_FLOW)
	@cp tests/cases/layers_lane_ram16_m7.tcl $(CASE_FLOW)/floorplan_tdr_lane_ram16.tcl
	$(call bad_input,layers_lane_ram16_m7,layers,$(LANE_RAM16_DIR)/scan_stitch.def,flow/setup.tcl,tdr_lane_ram16,FLOW_DIR=$(CASE_FLOW))
	@echo "case layers_lane_ram16_m7: expect tdr_lane.layers to pass"
	@FLOW_DIR=$(CASE_FLOW) $(call floorplan_check,tdr_lane,$(LANE_DIR)/scan_stitch.def,flow/setup.tcl,) \
	  > $(CI_DIR)/cases/layers_lane_ram16_m7_released.log 2>&1 || true
	@grep -E '^(PASS|FAIL) +tdr_lane\.layers' $(CI_DIR)/cases/layers_lane_ram16_m7_released.log | sed 's/^/  /'
	@grep -q '^PASS  tdr_lane\.layers ' $(CI_DIR)/cases/layers_lane_ram16_m7_released.log || \
	  { echo "  tdr_lane.layers did not pass"; exit 1; }

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The spare check passes on the placed partition, and fails on each copy of
# it that tests/cases/spares_broken.tcl damages, with the fault's own message.
SPARE_CASES     := missing:'1 nand2, not 2' unfixed:'not fixed' resized:'cell BUFx2' \
                   unclocked:'unclocked' gated:'not on an ungated branch' off_chain:'off its chain' \
                   untied:'not tied low'

spare_check_ci  = DESIGN=tdr_lane LEVEL=tdr_lane IN_DB=$(1) CLUSTERS=scripts/spare_clusters.tsv OUT=$(2) \
                  $(LAYOUT_RUN) scripts/spare_check.tcl

.PHONY: spares-cases
spares-cases: $(LANE_DIR)/detail_place.odb
	@mkdir -p $(CI_DIR)/spares
	@$(call spare_check_ci,$<,$(CI_DIR)/spares/placed.rpt) > $(CI_DIR)/spares/placed.log 2>&1 || \
	  { cat $(CI_DIR)/spares/placed.rpt; echo "spare check failed on the placed partition"; exit 1; }
	@cat $(CI_DIR)/spares/placed.rpt
	@for entry in $(SPARE_CASES); do \
	  fault=$${entry%%:*}; message=$${entry#*:}; \
	  IN_DB=$< BAD_DB=$(CI_DIR)/spares/$$fault.odb FAULT=$$fault $(LAYOUT_RUN) tests/cases/spares_broken.tcl \
	    > $(CI_DIR)/spares/$$fault.make.log 2>&1 || { tail -n 5 $(CI_DIR)/spares/$$fault.make.log; exit 1; }; \
	  if $(call spare_check_ci,$(CI_DIR)/spares/$$fault.odb,$(CI_DIR)/spares/$$fault.rpt) \
	    > $(CI_DIR)/spares/$$fault.log 2>&1; then echo "case $$fault: the check passed"; exit 1; fi; \
	  grep -q "$$message" $(CI_DIR)/spares/$$fault.rpt || { echo "case $$fault: no '$$message'"; exit 1; }; \
	  echo "case $$fault: failed as it must: $$(grep -m1 '^fault' $(CI_DIR)/spares/$$fault.rpt)"; \
	done
