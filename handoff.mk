# ============================================================================
# handoff.mk
# Views of both levels for chip integration
# ============================================================================

# The final layouts, the partition's views and the sign-off extraction are
# read below HANDOFF_FROM, and the views of each level go to its own folder
# below HANDOFF_DIR. Logs, constraint copies and manifest rows go to work/.
HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_FROM    ?= $(BUILD)
HANDOFF_WORK    := $(HANDOFF_DIR)/work
HANDOFF_LEVELS  := tdr_lane sigtuna_tdr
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

handoff_db      = $(HANDOFF_FROM)/$(1)/final.odb
handoff_gds     = $(HANDOFF_FROM)/$(1)/final.gds
handoff_spef    = $(HANDOFF_FROM)/signoff/$(1)/parasitics/$(2).spef
HANDOFF_LANE    := $(HANDOFF_FROM)/tdr_lane/views

# Environment of a view session of a level
handoff_env = DESIGN=$(1) IN_DB=$(abspath $(call handoff_db,$(1))) \
  LANE_LEF=$(abspath $(HANDOFF_LANE)/tdr_lane.lef) LANE_VIEWS=$(abspath $(HANDOFF_LANE)) \
  SRAM_LEF=$(SRAM_LEF) SRAM_LIB=$(SRAM_LIB) VIEW_DIR=$(abspath $(HANDOFF_DIR)/$(1))

# ----------------------------------------------------------------------------
# Timing models, netlists and the top's abstract
# ----------------------------------------------------------------------------

# Each corner and mode is written in a session of its own. The slow
# functional session also writes the netlists and, at the top, the abstract.
#
# handoff_session level, corner, file tag, sign-off tag, mode, layout views
define handoff_session
$(HANDOFF_DIR)/$(1)/$(1)_$(5)_$(3).lib $(6) &: $(HANDOFF_SCRIPT) flow/setup.tcl $(STAGE_HOOK_FILES) $(call handoff_db,$(1)) \
    $(call handoff_spef,$(1),$(4)) $(HANDOFF_WORK)/$(1)/$(1)_$(5)_model.sdc \
    $(if $(filter sigtuna_tdr,$(1)),$(HANDOFF_LANE)/tdr_lane_$(3).lib)
	@mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1)/logs
	cd $(HANDOFF_WORK)/$(1) && $(call handoff_env,$(1)) VIEW_CORNER=$(2) VIEW_MODE=$(5) \
	  SDC=$(abspath $(HANDOFF_WORK)/$(1)/$(1)_$(5)_model.sdc) SPEF=$(abspath $(call handoff_spef,$(1),$(4))) \
	  LAYOUT_VIEWS=$(if $(6),1,0) $(LAYOUT_RUN) -log logs/$(5)_$(3).log $(abspath $(HANDOFF_SCRIPT))
	@$(call HANDOFF_RECORD,$(1)) $(HANDOFF_DIR)/$(1)/$(1)_$(5)_$(3).lib Liberty $(4) $(5) \
	  '$(LAYOUT_TOOL) $(HANDOFF_SCRIPT) DESIGN=$(1) VIEW_CORNER=$(2) VIEW_MODE=$(5) SDC=$(HANDOFF_WORK)/$(1)/$(1)_$(5)_model.sdc SPEF=$(call handoff_spef,$(1),$(4)) IN_DB=$(call handoff_db,$(1))'
	$$(foreach view,$(6),@$(call HANDOFF_RECORD,$(1)) $$(view) \
	  $$(if $$(filter %.lef,$$(view)),LEF,$$(if $$(filter %_pg.v,$$(view)),'Verilog PG',Verilog)) - - \
	  '$(LAYOUT_TOOL) $(HANDOFF_SCRIPT) DESIGN=$(1) VIEW_CORNER=$(2) VIEW_MODE=$(5) LAYOUT_VIEWS=1 IN_DB=$(call handoff_db,$(1))'$$(newline))
endef

# The model counts a driving cell of a port into every arc, so the
# constraints of the models go without them.
#
# handoff_model_sdc level, mode
define handoff_model_sdc
$(HANDOFF_WORK)/$(1)/$(1)_$(2)_model.sdc: constraints/$(1)_$(2).sdc
	@mkdir -p $$(@D)
	grep -v '^ *set_driving_cell' $$< > $$@
endef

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

HANDOFF_TOP_NOTE = The top's models read the partition's Liberty view of the same corner \
  (tdr_lane_ss.lib, tdr_lane_tt.lib or tdr_lane_ff.lib of $(HANDOFF_LANE)), in both modes.

# Netlists and abstract of the slow functional session
HANDOFF_LAYOUT_tdr_lane    := tdr_lane.v tdr_lane_pg.v
HANDOFF_LAYOUT_sigtuna_tdr := sigtuna_tdr.v sigtuna_tdr_pg.v sigtuna_tdr.lef
session_views    = $(if $(filter func:slow,$(2):$(call corner_field,$(3),1)),$(addprefix $(HANDOFF_DIR)/$(1)/,$(HANDOFF_LAYOUT_$(1))))

# handoff_level level
define handoff_level
HANDOFF_VIEWS_$(1) := $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).lef \
  $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_pg.v \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(mode)_$(call corner_field,$(corner),2).lib)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(call corner_field,$(corner),2).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc)

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(call handoff_session,$(1),$(call corner_field,$(corner),1),$(call corner_field,$(corner),2),$(call corner_field,$(corner),3),$(mode),$(call session_views,$(1),$(mode),$(corner)))$(newline)))

$(foreach mode,$(HANDOFF_MODES),$(call handoff_model_sdc,$(1),$(mode))$(newline))

# Sign-off writes the extraction in its whole run, which this target never
# starts
$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(1),$(call corner_field,$(corner),3))):
	@echo "handoff: $$@ is missing: sign-off must run first (make signoff)" >&2
	@exit 1

$(call handoff_copy,$(1),$(call handoff_gds,$(1)),$(1).gds,GDS,-,-,klayout flow/gds_merge.py (make gds-$(1)))

$(foreach corner,$(HANDOFF_CORNERS),\
  $(call handoff_copy,$(1),$(call handoff_spef,$(1),$(call corner_field,$(corner),3)),$(1)_$(call corner_field,$(corner),2).spef,SPEF,$(call corner_field,$(corner),3),-,$(SIGNOFF_COMMAND) run signoff/$(1).toml (make signoff))$(newline))

$(foreach mode,$(HANDOFF_MODES),\
  $(call handoff_copy,$(1),constraints/$(1)_$(mode).sdc,$(1)_$(mode).sdc,SDC,-,$(mode),)$(newline))

$(HANDOFF_DIR)/$(1)/manifest.txt: $$(HANDOFF_VIEWS_$(1)) scripts/handoff_manifest.py handoff.mk
	$(PYTHON) scripts/handoff_manifest.py write $(HANDOFF_WORK)/$(1)/rows $$@ $(1) $$(HANDOFF_VIEWS_$(1)) \
	  --note "Each SDC sources /opt/signoff/sdc.tcl, which the sign-off command installs, for the mean clock arrival of the port budgets. It must be present where the SDC is read." \
	  --note "Each Liberty model was written in a session with one corner loaded, on that corner's sign-off extraction, from a copy of the SDC without set_driving_cell." \
	  --note "The models leave out path exceptions given with -through or -to, so they can be tighter than the layout." \
	  --note "Both modes hold scan_en by case analysis, so the models give it no timing arcs." \
	  --note "The netlist without supplies leaves out cells without signal pins, as sign-off's netlists do; the one with supplies keeps taps and decaps and leaves out the empty fillers." \
	  $(if $(filter sigtuna_tdr,$(1)),--note "$(HANDOFF_TOP_NOTE)")

.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF_DIR)/$(1)/manifest.txt
endef

# The partition's abstract is the one that the top reads. The top writes
# its own from the final layout.
$(eval $(call handoff_copy,tdr_lane,$(HANDOFF_LANE)/tdr_lane.lef,tdr_lane.lef,LEF,-,-,$(LAYOUT_TOOL) flow/views_tdr_lane.tcl VIEW_CORNER=slow (make views-tdr_lane)))
$(eval $(call handoff_level,tdr_lane))
$(eval $(call handoff_level,sigtuna_tdr))

.PHONY: handoff
handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))

# ----------------------------------------------------------------------------
# Clock and Gray-bus reports
# ----------------------------------------------------------------------------

# Across the hierarchy at SS and FF, on the same sign-off extraction as the
# views
.PHONY: handoff-reports
handoff-reports:
	$(MAKE) --no-print-directory clocks-flat-ss clocks-flat-ff gray-flat-ss gray-flat-ff
	@mkdir -p $(HANDOFF_DIR)/reports
	for corner in ss ff; do \
	  cp $(CHECKS)/clocks/flat_$$corner.rpt $(HANDOFF_DIR)/reports/clocks_$$corner.rpt && \
	  cp $(CHECKS)/gray/flat_$$corner.rpt $(HANDOFF_DIR)/reports/gray_$$corner.rpt || exit 1; \
	done

handoff: handoff-reports
