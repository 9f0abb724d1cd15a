# ============================================================================
# ram16.mk
# ram16 profile memory against the released one
# ============================================================================

# The bench drives the released wrapper and the ram16 wrapper with the same
# inputs and compares their read data in every cycle, in the four-state
# simulator and in Verilator. Every mutant of the ram16 wrapper must then
# fail it in both. The renamed released wrapper and the mutants are written
# to build/ram16/sram at each run and are never kept in the repository.

RAM16_SRAM_DIR    := $(BUILD)/ram16/sram
RAM16_SRAM_SEED   ?= 1
RAM16_SRAM_RTL    := rtl/ram16/tdr_sram_256x64.sv
RAM16_SRAM_BENCH  := tests/ram16/sram_compare_tb.sv
RAM16_VARIANTS    := python3 tests/ram16/sram_variants.py
RAM16_MUTANTS      = $(shell $(RAM16_VARIANTS) list)

RAM16_SRAM_FILES   = rtl/tdr_pkg.sv model/fakeram_256x64.sv model/fakeram7_128x64.sv \
                     scripts/models/icg_cell.sv rtl/tdr_clock_gate.sv \
                     $(RAM16_SRAM_DIR)/tdr_sram_256x64_released.sv

# Verilator starts every register and word at zero, which both memories then
# share. A random start would differ before the first access and on words
# never written, where the four-state run gives X on both sides.
RAM16_VERILATOR    = verilator --binary --timing --timescale 1ps/1ps -Wno-fatal \
                     --build-jobs $(CHECK_THREADS) --top-module sram_compare_tb -o sram_compare_tb
RAM16_VERILATOR_ARGS := +verilator+rand+reset+0

# ram16_log log command: the command's output and exit code, for the verdict
ram16_log          = { $(2); echo "exit $$?"; } > $(1) 2>&1

# ram16_sim run wrapper: both simulators on the bench with that wrapper
define ram16_sim
	@printf '%s\n' $(RAM16_SRAM_FILES) $(2) $(RAM16_SRAM_BENCH) > $(RAM16_SRAM_DIR)/$(1).f
	@$(call ram16_log,$(RAM16_SRAM_DIR)/$(1)_four_state.log,\
	  $(call sim_rtl,$(RAM16_SRAM_DIR)/$(1).f,sram_compare_tb) +seed=$(RAM16_SRAM_SEED))
	@$(call ram16_log,$(RAM16_SRAM_DIR)/$(1)_verilator.log,\
	  $(RAM16_VERILATOR) -Mdir $(RAM16_SRAM_DIR)/$(1)_verilator -f $(RAM16_SRAM_DIR)/$(1).f && \
	  $(RAM16_SRAM_DIR)/$(1)_verilator/sram_compare_tb $(RAM16_VERILATOR_ARGS) +seed=$(RAM16_SRAM_SEED))

endef

.PHONY: ram16-sram-check
ram16-sram-check:
	@rm -rf $(RAM16_SRAM_DIR)
	@mkdir -p $(RAM16_SRAM_DIR)
	@$(RAM16_VARIANTS) released rtl/tdr_sram_256x64.sv $(RAM16_SRAM_DIR)/tdr_sram_256x64_released.sv
	$(call ram16_sim,ram16,$(RAM16_SRAM_RTL))
	@$(foreach mutant,$(RAM16_MUTANTS),$(RAM16_VARIANTS) mutant $(mutant) $(RAM16_SRAM_RTL) $(RAM16_SRAM_DIR)/$(mutant).sv && ) true
	$(foreach mutant,$(RAM16_MUTANTS),$(call ram16_sim,$(mutant),$(RAM16_SRAM_DIR)/$(mutant).sv))
	@python3 tests/ram16/sram_verdict.py $(RAM16_SRAM_DIR) ram16 $(RAM16_MUTANTS)
