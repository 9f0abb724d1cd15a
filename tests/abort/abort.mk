# ============================================================================
# abort.mk
# Run abort mutants against the abort runs
# ============================================================================

# Every abort run of the bench goes through the four-state simulator on a
# copy of the RTL and on each mutant of the abort's lines, and the copy also
# goes through Verilator. The copies are written to build/abort at each run
# and are never kept in the repository.

ABORT_DIR         := $(BUILD)/abort
ABORT_VARIANTS    := python3 tests/abort/abort_variants.py
ABORT_MUTANTS      = $(shell $(ABORT_VARIANTS) list)
ABORT_RUNS         = $(shell $(ABORT_VARIANTS) runs)

ABORT_VERILATOR    = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --build-jobs $(CHECK_THREADS) \
                     --top-module sigtuna_tdr_tb -o bench -Imodel -Itb

# abort_log log command: the command's output and exit code, for the verdict
abort_log          = { $(2); echo "exit $$?"; } > $(1) 2>&1

# abort_args test:group, abort_log_of variant run simulator
abort_args         = +test=$(word 1,$(subst :, ,$(1))) +abort=$(word 2,$(subst :, ,$(1)))
abort_log_of       = $(ABORT_DIR)/$(1)/$(subst :,_,$(2))_$(3).log

# abort_four_state variant: every abort run in the four-state simulator
define abort_four_state
	@$(foreach run,$(ABORT_RUNS),$(call abort_log,$(call abort_log_of,$(1),$(run),four_state),\
	  $(call sim_rtl,$(ABORT_DIR)/$(1)/bench.f,sigtuna_tdr_tb) $(call abort_args,$(run))) ; ) true

endef

# abort_verilator variant: one build, then every abort run
define abort_verilator
	@$(call abort_log,$(ABORT_DIR)/$(1)/build_verilator.log,\
	  $(ABORT_VERILATOR) -Mdir $(ABORT_DIR)/$(1)/verilator -f $(ABORT_DIR)/$(1)/bench.f)
	@$(foreach run,$(ABORT_RUNS),$(call abort_log,$(call abort_log_of,$(1),$(run),verilator),\
	  $(ABORT_DIR)/$(1)/verilator/bench $(call abort_args,$(run))) ; ) true

endef

.PHONY: abort-mutants
abort-mutants:
	@rm -rf $(ABORT_DIR)
	@mkdir -p $(ABORT_DIR)
	@$(ABORT_VARIANTS) copy $(ABORT_DIR)/unmutated
	$(call abort_four_state,unmutated)
	$(call abort_verilator,unmutated)
	@$(foreach mutant,$(ABORT_MUTANTS),$(ABORT_VARIANTS) mutant $(mutant) $(ABORT_DIR)/$(mutant) && ) true
	$(foreach mutant,$(ABORT_MUTANTS),$(call abort_four_state,$(mutant)))
	@python3 tests/abort/abort_verdict.py $(ABORT_DIR) "$(ABORT_RUNS)" unmutated $(ABORT_MUTANTS)
