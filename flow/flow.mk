# Place and route

# Placement runs take six threads, and one level runs at a time.
PNR_THREADS ?= 6
PNR_STAGE_RUN = $(PNR) -no_init -no_splash -exit -threads $(PNR_THREADS)

FLOW_COMMON := flow/setup.tcl flow/settings/asap7.tcl $(PNR_HOOKS)
QUAD_SOURCE_STAGE ?= final
STAGES := scan_swap floorplan pdn global_place scan_stitch place cts route eco final
CORNER_LIBS := $(SLOW_LIBS) $(FAST_LIBS)

# Layout views of the kit, for the GDS
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYER_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

# $(call flow_stage,level,stage,previous checkpoint,views read by content)
# Views that a stage reads by content are hashed into its stamp, so that a
# view written again with the same bytes redoes nothing.
define flow_stage
$(BUILD)/$(1)/$(2)/inputs.sha: FORCE | $(4)
	$$(call refresh_hash,flow/$(2).tcl $(FLOW_COMMON) flow/settings/$(1).tcl flow/pins/$(1).pins sdc/$(1).sdc $(4),$(TOOL_VERSIONS) $(PNR_THREADS))

$(BUILD)/$(1)/$(2)/$(1).odb: $(3) $(BUILD)/$(1)/$(2)/inputs.sha | $(CORNER_LIBS) $(4)
	@echo "flow: $(1) $(2)"
	@mkdir -p $$(@D)
	LEVEL=$(1) BUILD_DIR=$(BUILD) NUM_CORES=$(PNR_THREADS) PNR_HOOKS=$(PNR_HOOKS) \
	  $(PNR_STAGE_RUN) flow/$(2).tcl 2>&1 | tee $(BUILD)/$(1)/$(2)/$(2).log
	@test -s $$@

$(BUILD)/$(1)/$(2)/$(1).def: $(BUILD)/$(1)/$(2)/$(1).odb
	@test -s $$@
endef

QUAD_ABSTRACT_DIR := $(BUILD)/$(QUAD)/abstract
QUAD_ABSTRACT := $(QUAD_ABSTRACT_DIR)/$(QUAD).lef $(QUAD_ABSTRACT_DIR)/$(QUAD).lib \
  $(QUAD_ABSTRACT_DIR)/$(QUAD)_typical.lib $(QUAD_ABSTRACT_DIR)/$(QUAD)_fast.lib

$(eval $(call flow_stage,$(QUAD),scan_swap,$(BUILD)/$(QUAD)/synth/synth.v))
$(eval $(call flow_stage,$(TOP),scan_swap,$(BUILD)/$(TOP)/synth/synth.v,$(QUAD_ABSTRACT)))
$(foreach level,$(QUAD) $(TOP), \
  $(foreach index,$(wordlist 2,$(words $(STAGES)),$(shell seq $(words $(STAGES)))), \
    $(eval $(call flow_stage,$(level),$(word $(index),$(STAGES)),$(BUILD)/$(level)/$(word $(shell expr $(index) - 1),$(STAGES))/$(level).odb))))

# The final stage also writes the netlist and the parasitics of each corner
$(foreach level,$(QUAD) $(TOP), \
  $(eval $(BUILD)/$(level)/final/$(level).v $(BUILD)/$(level)/final/$(level)_slow.spef \
    $(BUILD)/$(level)/final/$(level)_fast.spef: $(BUILD)/$(level)/final/$(level).odb ; @test -s $$@))

# GDS, streamed from the final DEF with the kit's cell layouts and, at the
# top, the quad's own GDS. The SRAM has no layout, so it stays an empty cell.
GDS_LEFS_$(QUAD) := $(TECH_LEF) $(CELL_LEFS)
GDS_LEFS_$(TOP) := $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(QUAD_ABSTRACT_DIR)/$(QUAD).lef
GDS_BLOCKS_$(QUAD) :=
GDS_BLOCKS_$(TOP) := $(BUILD)/$(QUAD)/final/$(QUAD).gds
GDS_EMPTY := ^fakeram7_

$(foreach level,$(QUAD) $(TOP), \
  $(eval $(BUILD)/$(level)/final/$(level).gds: $(BUILD)/$(level)/final/$(level).def flow/stream_gds.py $(GDS_BLOCKS_$(level)) ; \
    @echo "flow: $(level) GDS" && \
    klayout -zz -rd def=$$< -rd out=$$@ -rd tech=$(LAYER_TECH) -rd lefs="$(GDS_LEFS_$(level))" \
      -rd cell_gds="$(CELL_GDS)" -rd block_gds="$(GDS_BLOCKS_$(level))" -rd allow_empty='$(GDS_EMPTY)' \
      -r flow/stream_gds.py 2>&1 | grep -v 'DEF UNITS' | tee $(BUILD)/$(level)/final/gds.log && test -s $$@))

# Abstract and timing views, one session a corner
# $(call view_rules,level,source stage)
define view_rules
$(BUILD)/$(1)/abstract/inputs.sha: FORCE
	$$(call refresh_hash,flow/abstract.tcl $(FLOW_COMMON) flow/settings/$(1).tcl sdc/$(1).sdc,$(TOOL_VERSIONS) $(2))

$(BUILD)/$(1)/abstract/$(1).lef: $(BUILD)/$(1)/$(2)/$(1).odb $(BUILD)/$(1)/abstract/inputs.sha | $(CORNER_LIBS) $(TYPICAL_LIBS)
	$$(call abstract_session,$(1),$(2),slow)
	@test -s $$@

$(BUILD)/$(1)/abstract/$(1).lib: $(BUILD)/$(1)/abstract/$(1).lef
	@test -s $$@

$(BUILD)/$(1)/abstract/$(1)_typical.lib: $(BUILD)/$(1)/abstract/$(1).lef
	$$(call abstract_session,$(1),$(2),typical)
	@test -s $$@

$(BUILD)/$(1)/abstract/$(1)_fast.lib: $(BUILD)/$(1)/abstract/$(1).lef
	$$(call abstract_session,$(1),$(2),fast)
	@test -s $$@
endef

# $(call abstract_session,level,source stage,corner)
define abstract_session
	@echo "flow: $(1) $(3) view from $(2)"
	@mkdir -p $(BUILD)/$(1)/abstract
	LEVEL=$(1) BUILD_DIR=$(BUILD) NUM_CORES=$(PNR_THREADS) PNR_HOOKS=$(PNR_HOOKS) \
	  ABSTRACT_SOURCE=$(2) ABSTRACT_CORNER=$(3) \
	  $(PNR_STAGE_RUN) flow/abstract.tcl 2>&1 | tee $(BUILD)/$(1)/abstract/abstract_$(3).log
endef

$(eval $(call view_rules,$(QUAD),$(QUAD_SOURCE_STAGE)))
$(eval $(call view_rules,$(TOP),final))

# Constraints of each sign-off mode as the final layout resolves them
SDC_MODES := pcie kr shift

# $(call mode_sdc,level,mode)
define mode_sdc
$(BUILD)/$(1)/views/$(1)_$(2).sdc: $(BUILD)/$(1)/final/$(1).odb $(BUILD)/$(1)/final/$(1)_slow.spef flow/write_sdc.tcl sdc/$(1).sdc | $(CORNER_LIBS)
	@mkdir -p $$(@D)
	LEVEL=$(1) BUILD_DIR=$(BUILD) NUM_CORES=$(PNR_THREADS) PNR_HOOKS=$(PNR_HOOKS) VIEW_MODE=$(2) VIEW_SDC=$$@ \
	  $(PNR_STAGE_RUN) flow/write_sdc.tcl 2>&1 | tee $(BUILD)/$(1)/views/sdc_$(2).log
	@test -s $$@
endef

$(foreach level,$(QUAD) $(TOP),$(foreach mode,$(SDC_MODES),$(eval $(call mode_sdc,$(level),$(mode)))))

# Hand-off views of both levels, gathered in one folder a level
view_files = $(BUILD)/$(1)/final/$(1).gds $(BUILD)/$(1)/final/$(1).v \
  $(BUILD)/$(1)/final/$(1)_slow.spef $(BUILD)/$(1)/final/$(1)_fast.spef \
  $(BUILD)/$(1)/abstract/$(1).lef $(BUILD)/$(1)/abstract/$(1).lib \
  $(BUILD)/$(1)/abstract/$(1)_typical.lib $(BUILD)/$(1)/abstract/$(1)_fast.lib

.PHONY: views views-quad views-top
views: views-quad views-top

views-quad: $(call view_files,$(QUAD)) $(foreach mode,$(SDC_MODES),$(BUILD)/$(QUAD)/views/$(QUAD)_$(mode).sdc)
	@cp $(call view_files,$(QUAD)) $(BUILD)/$(QUAD)/views/
	@echo "views: $(QUAD) in $(BUILD)/$(QUAD)/views" && ls $(BUILD)/$(QUAD)/views

views-top: $(call view_files,$(TOP)) $(foreach mode,$(SDC_MODES),$(BUILD)/$(TOP)/views/$(TOP)_$(mode).sdc)
	@cp $(call view_files,$(TOP)) $(BUILD)/$(TOP)/views/
	@echo "views: $(TOP) in $(BUILD)/$(TOP)/views" && ls $(BUILD)/$(TOP)/views

.PHONY: place place-quad place-top route route-quad route-top eco-quad eco-top
.PHONY: final final-quad final-top gds gds-quad gds-top abstract-quad
place: place-quad place-top
place-quad: $(BUILD)/$(QUAD)/place/$(QUAD).def
place-top: $(BUILD)/$(TOP)/place/$(TOP).def
route: route-quad route-top
route-quad: $(BUILD)/$(QUAD)/route/$(QUAD).def
route-top: $(BUILD)/$(TOP)/route/$(TOP).def
# Slack of a routed level
# Any negative setup or hold WNS in the routed report fails. The check also
# says whether every miss is within the figures of its row in
# signoff/pending, which is all that CI accepts of a listed step.
# $(call routed_slack,report,step)
define routed_slack
	@python3 scripts/routed_slack.py $(1) --pending signoff/pending --step $(2)
endef

.PHONY: check-route-quad check-route-top
check-route-quad: $(BUILD)/$(QUAD)/route/$(QUAD).def
	$(call routed_slack,$(BUILD)/$(QUAD)/route/timing_routed.rpt,check-route-quad)
check-route-top: $(BUILD)/$(TOP)/route/$(TOP).def
	$(call routed_slack,$(BUILD)/$(TOP)/route/timing_routed.rpt,check-route-top)

eco-quad: $(BUILD)/$(QUAD)/eco/$(QUAD).def
eco-top: $(BUILD)/$(TOP)/eco/$(TOP).def
final: final-quad final-top
final-quad: $(BUILD)/$(QUAD)/final/$(QUAD).def $(BUILD)/$(QUAD)/final/$(QUAD).gds
final-top: $(BUILD)/$(TOP)/final/$(TOP).def $(BUILD)/$(TOP)/final/$(TOP).gds
gds: gds-quad gds-top
gds-quad: $(BUILD)/$(QUAD)/final/$(QUAD).gds
gds-top: $(BUILD)/$(TOP)/final/$(TOP).gds
abstract-quad: $(QUAD_ABSTRACT)

# Layout pictures, drawn from the DEF by the open tools
PICTURE_LEFS_$(QUAD) :=
PICTURE_LEFS_$(TOP) := $(BUILD)/$(QUAD)/abstract/$(QUAD).lef

$(BUILD)/%.png: $(BUILD)/%.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	  PICTURE_LEFS="$(PICTURE_LEFS_$(notdir $*))" openroad -no_init -exit scripts/layout_picture.tcl

.PHONY: pictures
pictures: $(foreach level,$(QUAD) $(TOP),$(foreach stage,place route final,$(BUILD)/$(level)/$(stage)/$(level).png))

# Copy the placed pictures into the documents
.PHONY: doc-pictures
doc-pictures: $(BUILD)/$(QUAD)/place/$(QUAD).png $(BUILD)/$(TOP)/place/$(TOP).png
	cp $(BUILD)/$(QUAD)/place/$(QUAD).png doc/images/$(QUAD).png
	cp $(BUILD)/$(TOP)/place/$(TOP).png doc/images/$(TOP).png

# The floorplan check reads the layouts of this build folder
export CHECK_BUILD := $(abspath $(BUILD))

# Pin order, regenerated by hand when the ports change
.PHONY: pins
pins:
	tclsh flow/pins/make_pins.tcl

# The floorplan check must fail on a case that misses its targets
.PHONY: check-floorplan-bad
check-floorplan-bad: $(BUILD)/$(QUAD)/place/$(QUAD).def
	@if CHECK_LEVEL=$(QUAD) CHECK_SETTINGS=tests/cases/floorplan_bad_targets/$(QUAD).tcl \
	  CHECK_PINS=tests/cases/floorplan_bad_targets/$(QUAD).pins \
	  $(PNR_STAGE_RUN) scripts/check_floorplan.tcl; then \
	  echo "check-floorplan-bad: the check passed a case that misses its targets"; exit 1; \
	else \
	  echo "check-floorplan-bad: the check failed on the bad case, as it must"; \
	fi
