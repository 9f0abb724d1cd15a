# ============================================================================
# handoff.mk
# Views of the released and ram16 levels for chip integration
# ============================================================================

# The final layouts, the partition's views and the sign-off extraction are
# read below HANDOFF_FROM, and the views of each level go to its own folder
# below HANDOFF_DIR. Logs, constraint copies and manifest rows go to work/.
HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_FROM    ?= $(BUILD)
HANDOFF_WORK    := $(HANDOFF_DIR)/work
HANDOFF_LEVELS  := $(LANE_LEVELS) $(TOP_LEVELS)
HANDOFF_MODES   := func shift
PYTHON          ?= python3
HANDOFF_SCRIPT  := flow/handoff_views.tcl
HANDOFF_RECORD   = $(PYTHON) scripts/handoff_manifest.py record $(HANDOFF_WORK)/$(1)/rows

# Corner of the flow, its file tag and the sign-off's tag
HANDOFF_CORNERS := slow:ss:SS typical:tt:TT fast:ff:FF
corner_field     = $(word $(2),$(subst :, ,$(1)))

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

handoff_db         = $(HANDOFF_FROM)/$(1)/final.odb
handoff_gds        = $(HANDOFF_FROM)/$(1)/final.gds
handoff_spef       = $(HANDOFF_FROM)/signoff/$(1)/parasitics/$(2).spef
handoff_signoff_db = $(HANDOFF_FROM)/signoff/$(1)/layout/final.odb

# Partition views of a level: its own, or those that a top reads
handoff_lane       = $(HANDOFF_FROM)/$(call level_lane,$(1))/views
handoff_lane_lib   = $(call handoff_lane,$(1))/tdr_lane_$(2).lib
HANDOFF_LANE       := $(call handoff_lane,tdr_lane)
handoff_top        = $(filter $(TOP_LEVELS),$(1))

# The views of a derivative level take the level's name, and the cells in
# them keep the module's. The commands in the manifest name both.
handoff_names      = DESIGN=$(call level_module,$(1))$(if $(call level_variant,$(1)), LEVEL=$(1))
handoff_make       = make signoff$(if $(call level_variant,$(1)),-$(call level_variant,$(1)))

# Environment of a view session of a level
handoff_env = DESIGN=$(call level_module,$(1)) LEVEL=$(1) IN_DB=$(abspath $(call handoff_db,$(1))) \
  LANE_LEF=$(abspath $(call handoff_lane,$(1))/tdr_lane.lef) LANE_VIEWS=$(abspath $(call handoff_lane,$(1))) \
  SRAM_LEF=$(call sram_lef,$(1)) SRAM_LIB=$(call sram_lib,$(1)) VIEW_DIR=$(abspath $(HANDOFF_DIR)/$(1))

# ----------------------------------------------------------------------------
# Timing models, netlists and the top's abstract
# ----------------------------------------------------------------------------

# Each corner and mode is written in a session of its own. The slow
# functional session also writes the netlists and, at the top, the abstract.
#
# handoff_session level, corner, file tag, sign-off tag, mode, layout views
define handoff_session
$(HANDOFF_DIR)/$(1)/$(1)_$(5)_$(3).lib $(6) &: $(HANDOFF_SCRIPT) flow/handoff_parasitics.tcl flow/setup.tcl $(STAGE_HOOK_FILES) $(call handoff_db,$(1)) \
    $(call handoff_spef,$(1),$(4)) $(HANDOFF_WORK)/$(1)/$(1)_$(5)_model.sdc \
    $(if $(call handoff_top,$(1)),$(call handoff_lane_lib,$(1),$(3)))
	@mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1)/logs
	cd $(HANDOFF_WORK)/$(1) && $(call handoff_env,$(1)) VIEW_CORNER=$(2) VIEW_MODE=$(5) \
	  SDC=$(abspath $(HANDOFF_WORK)/$(1)/$(1)_$(5)_model.sdc) SPEF=$(abspath $(call handoff_spef,$(1),$(4))) \
	  LAYOUT_VIEWS=$(if $(6),1,0) $(LAYOUT_RUN) -log logs/$(5)_$(3).log $(abspath $(HANDOFF_SCRIPT))
	@$(call HANDOFF_RECORD,$(1)) $(HANDOFF_DIR)/$(1)/$(1)_$(5)_$(3).lib Liberty $(4) $(5) \
	  '$(LAYOUT_TOOL) $(HANDOFF_SCRIPT) $(call handoff_names,$(1)) VIEW_CORNER=$(2) VIEW_MODE=$(5) SDC=$(HANDOFF_WORK)/$(1)/$(1)_$(5)_model.sdc SPEF=$(call handoff_spef,$(1),$(4)) IN_DB=$(call handoff_db,$(1))'
	$$(foreach view,$(6),@$(call HANDOFF_RECORD,$(1)) $$(view) \
	  $$(if $$(filter %.lef,$$(view)),LEF,$$(if $$(filter %_pg.v,$$(view)),'Verilog PG',Verilog)) - - \
	  '$(LAYOUT_TOOL) $(HANDOFF_SCRIPT) $(call handoff_names,$(1)) VIEW_CORNER=$(2) VIEW_MODE=$(5) LAYOUT_VIEWS=1 IN_DB=$(call handoff_db,$(1))'$$(newline))
endef

# The model counts a driving cell of a port into every arc, so the
# constraints of the models go without them.
#
# handoff_model_sdc level, mode
define handoff_model_sdc
$(HANDOFF_WORK)/$(1)/$(1)_$(2)_model.sdc: $(call mode_sdc,$(1),$(2))
	@mkdir -p $$(@D)
	grep -v '^ *set_driving_cell' $$< > $$@
endef

# ----------------------------------------------------------------------------
# Plain constraints
# ----------------------------------------------------------------------------

# The open timer writes them as sign-off times the level, from sign-off's
# copy of the final layout, and reads them back on the hand-off netlist.
# The read-back fails on any warning of read_sdc, on a port without an input
# or output delay at either side, on a reference pin that its clock does
# not reach rising and on any unconstrained endpoint.
HANDOFF_WRITER     ?= openroad
HANDOFF_READER     ?= sta
HANDOFF_WRITER_RUN  = $(HANDOFF_WRITER) -threads $(NUM_THREADS) -no_splash -no_init -exit
HANDOFF_READER_RUN  = $(HANDOFF_READER) -threads $(NUM_THREADS) -no_splash -no_init -exit

# Ports of each mode that the constraints leave without an input delay on
# purpose. The functional mode holds scan_en by case analysis, and a
# set_max_delay from the port alone times each of these resets. The
# read-back lists each with its reason.
HANDOFF_FREE_tdr_lane_func     := scan_en rx_rst_n
HANDOFF_FREE_tdr_lane_shift    := rx_rst_n
HANDOFF_FREE_sigtuna_tdr_func  := scan_en core_rst_n ring_rst_n
HANDOFF_FREE_sigtuna_tdr_shift := core_rst_n ring_rst_n

# The derivative's constraints leave the same ports free as its module's
handoff_free = $(HANDOFF_FREE_$(call level_module,$(1))_$(2))

# handoff_plain_sdc level, file tag, sign-off tag, mode
define handoff_plain_sdc
$(HANDOFF_DIR)/$(1)/$(1)_$(4)_$(2).sdc: scripts/handoff_sdc.tcl scripts/corner_libraries.tcl flow/handoff_parasitics.tcl \
    $(call mode_sdc,$(1),$(4)) $(SIGNOFF_SDC_DIR)/sdc.tcl $(call handoff_signoff_db,$(1)) $(call handoff_spef,$(1),$(3)) \
    $(if $(call handoff_top,$(1)),$(call handoff_lane_lib,$(1),$(2)))
	@mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1)/logs
	cd $(HANDOFF_WORK)/$(1) && DESIGN=$(call level_module,$(1)) LEVEL=$(1) CORNER=$(2) VIEW_MODE=$(4) \
	  SDC=$(abspath $(call mode_sdc,$(1),$(4))) SRAM_MACRO=$(call level_sram,$(1)) \
	  IN_DB=$(abspath $(call handoff_signoff_db,$(1))) SPEF=$(abspath $(call handoff_spef,$(1),$(3))) \
	  LANE_LIB=$(abspath $(call handoff_lane_lib,$(1),$(2))) PLAIN_SDC=$(abspath $$@) \
	  $(HANDOFF_WRITER_RUN) -log logs/sdc_$(4)_$(2).log $(abspath scripts/handoff_sdc.tcl)
	@$(call HANDOFF_RECORD,$(1)) $$@ SDC $(3) $(4) \
	  '$(HANDOFF_WRITER) scripts/handoff_sdc.tcl $(call handoff_names,$(1)) CORNER=$(2) VIEW_MODE=$(4) SDC=$(call mode_sdc,$(1),$(4)) SPEF=$(call handoff_spef,$(1),$(3)) IN_DB=$(call handoff_signoff_db,$(1))'
endef

# handoff_read_back level, file tag, mode, SDC, log
handoff_read_back = DESIGN=$(call level_module,$(1)) CORNER=$(2) SDC=$(4) NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
  LANE_LIB=$(call handoff_lane_lib,$(1),$(2)) SRAM_MACRO=$(call level_sram,$(1)) FREE_PORTS="$(call handoff_free,$(1),$(3))" \
  $(HANDOFF_READER_RUN) scripts/check_handoff_sdc.tcl > $(5) 2>&1

# handoff_sdc_check level, file tag, mode: a stamp for each file that reads
# back clean
define handoff_sdc_check
$(HANDOFF_WORK)/$(1)/checks/$(1)_$(3)_$(2).pass: $(HANDOFF_DIR)/$(1)/$(1)_$(3)_$(2).sdc $(HANDOFF_DIR)/$(1)/$(1).v \
    scripts/check_handoff_sdc.tcl scripts/corner_libraries.tcl $(if $(call handoff_top,$(1)),$(call handoff_lane_lib,$(1),$(2)))
	@mkdir -p $$(@D)
	@$(call handoff_read_back,$(1),$(2),$(3),$$<,$$(@D)/$(1)_$(3)_$(2).log) || { tail -n 30 $$(@D)/$(1)_$(3)_$(2).log; exit 1; }
	@grep '^handoff sdc \(check\|free\)' $$(@D)/$(1)_$(3)_$(2).log
	@touch $$@
endef

# Inputs that the read-back must reject, each with its own problems and no
# other: the functional SS file without its first set_input_delay line, the
# sign-off constraints, which source /opt/signoff/sdc.tcl, and the shift SS
# file with scan_en held in place of the scan flops' enables. Held scan_en
# leaves the gated registers without a rising clock, so their endpoints go
# untimed, and so do the reference pins among them. The released partition
# and the derivative's top each get the three cases.
HANDOFF_CASES     := $(HANDOFF_WORK)/cases

# handoff_case level, folder, name, mode, SDC, message, other problems that
# may come with it. Without others, the message must be the only problem.
define handoff_case
	@echo "case $(3): expect the read-back of $(notdir $(5)) to fail"
	@if $(call handoff_read_back,$(1),ss,$(4),$(5),$(2)/$(3).log); then \
	  echo "  the read-back passed"; exit 1; \
	fi
	@grep '^handoff sdc' $(2)/$(3).log | sed 's/^/  /'
	@grep -q '$(6)' $(2)/$(3).log || { echo "  the read-back failed without '$(6)'"; exit 1; }
	@$(if $(7),! grep '^handoff sdc: ' $(2)/$(3).log | grep -v '$(6)\|$(7)',grep -q 'fails with 1 problem$$' $(2)/$(3).log) \
	  || { echo "  the read-back failed on more than the case"; exit 1; }

endef

# handoff_cases level, folder, target
define handoff_cases
$(2)/cases.pass: $(HANDOFF_DIR)/$(1)/$(1)_func_ss.sdc $(HANDOFF_DIR)/$(1)/$(1)_shift_ss.sdc $(HANDOFF_DIR)/$(1)/$(1).v \
    $(call mode_sdc,$(1),func) scripts/check_handoff_sdc.tcl scripts/corner_libraries.tcl
	@mkdir -p $$(@D)
	sed '0,/^set_input_delay/{/^set_input_delay/d}' $$< > $(2)/input_delay_missing.sdc
	$$(call handoff_case,$(1),$(2),input_delay_missing,func,$(2)/input_delay_missing.sdc,has no m[ai][xn] input delay)
	$$(call handoff_case,$(1),$(2),signoff_constraints,func,$(call mode_sdc,$(1),func),is not plain SDC)
	sed -e '/^set_case_analysis 1 \[get_pins /d' -e '$$$$a set_case_analysis 1 [get_ports {scan_en}]' \
	  $(HANDOFF_DIR)/$(1)/$(1)_shift_ss.sdc > $(2)/scan_en_held.sdc
	$$(call handoff_case,$(1),$(2),scan_en_held,shift,$(2)/scan_en_held.sdc,unconstrained endpoints,has no rising arrival)
	@touch $$@

.PHONY: $(3)
$(3): $(2)/cases.pass
endef

$(eval $(call handoff_cases,tdr_lane,$(HANDOFF_CASES),handoff-sdc-cases))
$(eval $(call handoff_cases,sigtuna_tdr_ram16,$(HANDOFF_CASES)_ram16,handoff-sdc-cases-ram16))

# ----------------------------------------------------------------------------
# Copied views
# ----------------------------------------------------------------------------

# handoff_copy level, source, view, kind, corner, mode, command that wrote
# the source where it is a build result
define handoff_copy
$(HANDOFF_DIR)/$(1)/$(3): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
	@$(call HANDOFF_RECORD,$(1)) $$@ $(4) $(5) $(6) 'cp $(2)$(if $(7),$(,) written by $(7))'
endef

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

handoff_top_note = The top's models read the partition's Liberty view of the same corner \
  (tdr_lane_ss.lib, tdr_lane_tt.lib or tdr_lane_ff.lib of $(call handoff_lane,$(1))), in both modes.

# A derivative's views carry the module's names inside, which the released
# level's also carry, so the integrator must read one of the two alone.
handoff_variant_note = $(1) is the $(call level_variant,$(1)) derivative of module $(call level_module,$(1)). \
  Its netlists, abstract and models name the module and its cells as the released $(call level_module,$(1)) does, \
  so the views of the two levels must never be read into one design.$(if $(call handoff_top,$(1)), \
  The top holds $(call level_srams,$(1)) $(call level_sram,$(1)) macros. Its views were written with their \
  LEF and Liberty ($(call sram_lef,$(1)) and $(call sram_lib,$(1))).)

# Netlists and abstract of the slow functional session
handoff_layout   = $(1).v $(1)_pg.v $(if $(call handoff_top,$(1)),$(1).lef)
session_views    = $(if $(filter func:slow,$(2):$(call corner_field,$(3),1)),$(addprefix $(HANDOFF_DIR)/$(1)/,$(call handoff_layout,$(1))))

# handoff_level level
define handoff_level
HANDOFF_VIEWS_$(1) := $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).lef \
  $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_pg.v \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(mode)_$(call corner_field,$(corner),2).lib)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(call corner_field,$(corner),2).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(mode)_$(call corner_field,$(corner),2).sdc))
HANDOFF_CHECKS_$(1) := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_WORK)/$(1)/checks/$(1)_$(mode)_$(call corner_field,$(corner),2).pass))

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(call handoff_session,$(1),$(call corner_field,$(corner),1),$(call corner_field,$(corner),2),$(call corner_field,$(corner),3),$(mode),$(call session_views,$(1),$(mode),$(corner)))$(newline)))

$(foreach mode,$(HANDOFF_MODES),$(call handoff_model_sdc,$(1),$(mode))$(newline))

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(call handoff_plain_sdc,$(1),$(call corner_field,$(corner),2),$(call corner_field,$(corner),3),$(mode))$(newline)\
  $(call handoff_sdc_check,$(1),$(call corner_field,$(corner),2),$(mode))$(newline)))

# Sign-off writes the extraction and its copy of the layout in its whole
# run, which this target never starts
$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(1),$(call corner_field,$(corner),3))) $(call handoff_signoff_db,$(1)):
	@echo "handoff: $$@ is missing: sign-off must run first ($(call handoff_make,$(1)))" >&2
	@exit 1

$(call handoff_copy,$(1),$(call handoff_gds,$(1)),$(1).gds,GDS,-,-,klayout flow/gds_merge.py (make gds-$(1)))

$(foreach corner,$(HANDOFF_CORNERS),\
  $(call handoff_copy,$(1),$(call handoff_spef,$(1),$(call corner_field,$(corner),3)),$(1)_$(call corner_field,$(corner),2).spef,SPEF,$(call corner_field,$(corner),3),-,$(SIGNOFF_COMMAND) run signoff/$(1).toml ($(call handoff_make,$(1))))$(newline))

$(HANDOFF_DIR)/$(1)/manifest.txt: $$(HANDOFF_VIEWS_$(1)) $$(HANDOFF_CHECKS_$(1)) scripts/handoff_manifest.py handoff.mk
	$(PYTHON) scripts/handoff_manifest.py write $(HANDOFF_WORK)/$(1)/rows $$@ $(1) $$(HANDOFF_VIEWS_$(1)) \
	  --note "The SDC files are plain. $(1)_MODE_TAG.sdc holds the constraints of mode func or shift with each port budget resolved at corner SS, TT or FF, as write_sdc gives them from sign-off's copy of the final layout on that corner's extraction. They source nothing, name their units (ps, fF) and propagate every clock." \
	  --note "A budget counts from the rising clock edge at the register clock pin that -reference_pin names, or from the clock pin where none is named. The corners differ in those pins$(if $(filter $(LANE_LEVELS),$(1)), and in the maximum delay of the lane inputs), so each corner has its own file." \
	  --note "Each SDC was read back in $(HANDOFF_READER) without /opt/signoff/sdc.tcl, on $(1).v and the Liberty of its corner$(if $(call handoff_top,$(1)), with the SRAM's and the partition's), with no warning, no unconstrained endpoint and an input or output delay at both sides of every port but the clocks and the free ports, which the read-back logs with their reasons ($(call handoff_free,$(1),func) in mode func, $(call handoff_free,$(1),shift) in mode shift)." \
	  --note "Each Liberty model was written in a session with one corner loaded, on that corner's sign-off extraction, from a copy of the SDC without set_driving_cell." \
	  --note "The models leave out path exceptions given with -through or -to, so they can be tighter than the layout." \
	  --note "Mode func holds scan_en low by case analysis, so its models give scan_en no timing arcs. Mode shift holds the SE pin of every scan flop high instead and gives scan_en an input delay, because the clock gates pass only the falling clock edge where a constant holds their test pin high. Its models time scan_en into the gates' test pins." \
	  --note "The netlist without supplies leaves out cells without signal pins, as sign-off's netlists do; the one with supplies keeps taps and decaps and leaves out the empty fillers." \
	  $(if $(call handoff_top,$(1)),--note "$(call handoff_top_note,$(1))") \
	  $(if $(call level_variant,$(1)),--note "$(call handoff_variant_note,$(1))")

.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF_DIR)/$(1)/manifest.txt
endef

# A partition's abstract is the one that its top reads. A top writes its
# own from the final layout.
handoff_lef_command = $(LAYOUT_TOOL) flow/views_tdr_lane.tcl VIEW_CORNER=slow (make views-$(1))
$(foreach level,$(LANE_LEVELS),$(eval $(call handoff_copy,$(level),$(call handoff_lane,$(level))/tdr_lane.lef,$(level).lef,LEF,-,-,$(call handoff_lef_command,$(level)))))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

.PHONY: handoff
handoff: $(addprefix handoff-,$(HANDOFF_LEVELS)) handoff-sdc-cases handoff-sdc-cases-ram16

# ----------------------------------------------------------------------------
# Clock and Gray-bus reports
# ----------------------------------------------------------------------------

# Across the hierarchy at SS and FF, on the same sign-off extraction as the
# views. The derivative's come from the own checks of CHECK_VARIANT=ram16.
#
# handoff_reports target, make options, checks folder, reports folder
define handoff_reports
.PHONY: $(1)
$(1):
	$$(MAKE) --no-print-directory $(2) clocks-flat-ss clocks-flat-ff gray-flat-ss gray-flat-ff
	@mkdir -p $(4)
	for corner in ss ff; do \
	  cp $(3)/clocks/flat_$$$$corner.rpt $(4)/clocks_$$$$corner.rpt && \
	  cp $(3)/gray/flat_$$$$corner.rpt $(4)/gray_$$$$corner.rpt || exit 1; \
	done

handoff: $(1)
endef

$(eval $(call handoff_reports,handoff-reports,,$$(CHECKS),$(HANDOFF_DIR)/reports))
$(eval $(call handoff_reports,handoff-reports-ram16,CHECK_VARIANT=ram16,$(BUILD)/checks_ram16,$(HANDOFF_DIR)/reports_ram16))
