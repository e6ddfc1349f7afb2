# Hankora-PCS build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

.DEFAULT_GOAL := all

include tools/tools.mk

BUILD := build
QUAD := pcs_quad
TOP := hankora_pcs

# Sign-off command
SIGNOFF ?= signoff

# ASAP7 kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export FLOW_HOME

# Sources, as the sign-off descriptions list them
json_get = $(shell python3 -c 'import json, sys, functools; value = functools.reduce(lambda node, key: node[key], sys.argv[2:], json.load(open(sys.argv[1]))); print(" ".join(value) if isinstance(value, list) else value)' $(1) $(2))

TOP_FILES := $(call json_get,design.json,files)
QUAD_FILES := $(call json_get,designs/$(QUAD).json,files)
RTL_INCLUDE := $(call json_get,design.json,inc)
RTL_HEADERS := $(foreach folder,$(RTL_INCLUDE),$(wildcard $(folder)/*.svh))
BENCH_TOP := $(call json_get,design.json,bench top)
BENCH_FILES := $(call json_get,design.json,bench files)
BENCH_TIMESCALE := $(call json_get,design.json,bench timescale)
CORE_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# Simulation models of the kit cells and the SRAM, for the project's own runs
SIM_MODELS := sim/kit_cells.sv sim/fakeram7_128x64.sv

# Content stamps
# A stage depends on a stamp of its inputs' content, which is rewritten only
# when that content changes, so dates alone never redo a stage. Each writer
# takes a scratch file of its own, since CI's lanes may refresh one stamp at
# the same time.
# $(call refresh_hash,files,settings)
define refresh_hash
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(1) /dev/null; printf '%s\n' $(2); } > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "stamp: $@ changed"; fi
endef

.PHONY: FORCE
FORCE:

# Everything
.PHONY: all
all: lint synth equiv place route

# Kit libraries
# The Liberty files are unpacked at run time, one folder a corner, with the
# first threshold voltage (RVT) ahead of LVT and SLVT.
KIT_VTS := RVT LVT SLVT
kit_libs = $(foreach vt,$(KIT_VTS), \
  asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib \
  asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib \
  asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib \
  asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib \
  asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

LIB_DIR := $(BUILD)/kit/ss
FAST_LIB_DIR := $(BUILD)/kit/ff
TYPICAL_LIB_DIR := $(BUILD)/kit/tt
SLOW_LIBS := $(addprefix $(LIB_DIR)/,$(call kit_libs,SS))
FAST_LIBS := $(addprefix $(FAST_LIB_DIR)/,$(call kit_libs,FF))
TYPICAL_LIBS := $(addprefix $(TYPICAL_LIB_DIR)/,$(call kit_libs,TT))
SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export LIB_DIR FAST_LIB_DIR TYPICAL_LIB_DIR

.PHONY: kit
kit: $(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS)

# $(call unpack_rule,corner folder)
define unpack_rule
$(BUILD)/kit/$(1)/%.lib:
	@mkdir -p $$(@D)
	@if [ -f $(PLATFORM_DIR)/lib/NLDM/$$*.lib.gz ]; then \
	  gunzip -c $(PLATFORM_DIR)/lib/NLDM/$$*.lib.gz > $$@; \
	else \
	  cp $(PLATFORM_DIR)/lib/NLDM/$$*.lib $$@; \
	fi
endef

$(foreach corner,ss ff tt,$(eval $(call unpack_rule,$(corner))))

# Lint
.PHONY: lint lint-verilator lint-synth
lint: lint-verilator lint-synth

VERILATOR_LINT := verilator --lint-only $(addprefix -I,$(RTL_INCLUDE))

lint-verilator:
	@echo "lint: $(QUAD) in Verilator"
	@$(VERILATOR_LINT) --top-module $(QUAD) $(SIM_MODELS) $(QUAD_FILES)
	@echo "lint: $(TOP) in Verilator"
	@$(VERILATOR_LINT) --top-module $(TOP) $(SIM_MODELS) $(TOP_FILES)

lint-synth:
	@echo "lint: $(QUAD) in the synthesis reader"
	@$(call synth_lint,$(QUAD),$(QUAD_FILES))
	@echo "lint: $(TOP) in the synthesis reader"
	@$(call synth_lint,$(TOP),$(TOP_FILES))

# Synthesis
# The quad is synthesized alone. The top takes it as a black box, since it
# becomes a hard macro.
.PHONY: synth synth-quad synth-top
synth: synth-quad synth-top
synth-quad: $(BUILD)/$(QUAD)/synth/synth.v
synth-top: $(BUILD)/$(TOP)/synth/synth.v

SYNTH_LIBS := $(SLOW_LIBS)
SYNTH_LEFS := $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)

# $(call synth_stage,level,files,blackbox,macro libs)
define synth_stage
$(BUILD)/$(1)/synth/inputs.sha: FORCE
	$$(call refresh_hash,$(2) $(RTL_HEADERS) sdc/$(1).sdc $(SYNTH_SCRIPT) tools/tools.mk,$(TOOL_VERSIONS) $(3) $(4) $(PLATFORM_DIR) $(TOOL_THREADS))

$(BUILD)/$(1)/synth/synth.v: $(BUILD)/$(1)/synth/inputs.sha | $(SLOW_LIBS)
	@echo "synth: $(1)"
	@SYNTH_TOP=$(1) \
	SYNTH_FILES="$(2)" \
	SYNTH_INCLUDE="$(RTL_INCLUDE)" \
	SYNTH_BLACKBOX="$(3)" \
	SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_MACRO_LIBS="$(4)" \
	SYNTH_LEFS="$(SYNTH_LEFS)" \
	SYNTH_SDC=sdc/$(1).sdc \
	SYNTH_MODE=pcie \
	SYNTH_OUT=$(BUILD)/$(1)/synth \
	$(SYNTH_RUN) 2>&1 | tee $(BUILD)/$(1)/synth/synth.log
	@test -s $$@
	@cat $(BUILD)/$(1)/synth/cells.rpt
endef

$(eval $(call synth_stage,$(QUAD),$(QUAD_FILES),,))
$(eval $(call synth_stage,$(TOP),$(TOP_FILES),$(QUAD),$(SRAM_LIB)))

# Reduced build at two lanes a quad
# Both levels are synthesized once with HANKORA_LANES_2, to show that the
# lane numbering, the ports and the link set follow the lane count.
LANES2_DIR := $(BUILD)/lanes2

.PHONY: synth-lanes2
synth-lanes2: | $(SLOW_LIBS)
	@for level in $(QUAD) $(TOP); do \
	  if [ $$level = $(TOP) ]; then files="$(TOP_FILES)"; box=$(QUAD); macros="$(SRAM_LIB)"; \
	  else files="$(QUAD_FILES)"; box=""; macros=""; fi; \
	  echo "synth: $$level at two lanes a quad"; \
	  mkdir -p $(LANES2_DIR)/$$level; \
	  SYNTH_TOP=$$level SYNTH_FILES="$$files" SYNTH_INCLUDE="$(RTL_INCLUDE)" SYNTH_DEFINES=HANKORA_LANES_2 \
	  SYNTH_BLACKBOX="$$box" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$$macros" SYNTH_LEFS="$(SYNTH_LEFS)" \
	  SYNTH_SDC=sdc/$$level.sdc SYNTH_MODE=pcie SYNTH_OUT=$(LANES2_DIR)/$$level \
	  $(SYNTH_RUN) > $(LANES2_DIR)/$$level/synth.log 2>&1 || { tail -20 $(LANES2_DIR)/$$level/synth.log; exit 1; }; \
	  cat $(LANES2_DIR)/$$level/cells.rpt; \
	done
	@echo "synth: lane ports of $(TOP) at two lanes a quad:"
	@grep -oE 'phy_rx_data_[0-9]+' $(LANES2_DIR)/$(TOP)/synth.v | sort -u -t_ -k4 -n | tr '\n' ' '; echo

# SLVT share of a layout's standard cells, at most 28%
# Taps, fill and decaps carry no logic and are left out of the count.
# $(call slvt_check,level,DEF)
define slvt_check
	@awk '/^COMPONENTS/ { inside = 1; next } /^END COMPONENTS/ { inside = 0 } \
	  inside && $$1 == "-" && $$3 ~ /_ASAP7_75t_/ && $$3 !~ /^(TAPCELL|FILLER|DECAP)/ { \
	    cells++; if ($$3 ~ /_ASAP7_75t_SL$$/) slvt++ } \
	  END { if (!cells) { print "slvt: no standard cells in $(2)"; exit 1 } \
	    share = 100.0 * slvt / cells; \
	    printf "slvt: $(1) %.1f%% SLVT of %d cells (at most 28%%)\n", share, cells; \
	    exit (share > 28.0) }' $(2)
endef

.PHONY: check-slvt
check-slvt: $(BUILD)/$(QUAD)/route/$(QUAD).def $(BUILD)/$(TOP)/route/$(TOP).def
	$(call slvt_check,$(QUAD),$(BUILD)/$(QUAD)/route/$(QUAD).def)
	$(call slvt_check,$(TOP),$(BUILD)/$(TOP)/route/$(TOP).def)

# Equivalence of the synthesized netlists with the RTL
QUAD_CLOCKS := $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("designs/$(QUAD).json"))["clocks"]))')
TOP_CLOCKS := $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')


# Place and route
ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
include flow/handoff.mk
else
.PHONY: place place-quad place-top route route-quad route-top
place place-quad place-top route route-quad route-top:
	@echo "place: flow/flow.mk is missing, so nothing can be placed"
	@exit 1
endif

# Equivalence of the synthesized and routed netlists with the RTL
include tools/equiv.mk

# Bench
# The bench runs in Verilator, as sign-off runs it, and in the four-state
# simulator. Each run must end on BENCH PASS, ahead of the simulator's own
# closing statistics, which start with a dash.
BENCH_PLUSARGS := $(shell python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | tr ' ' '~')
BENCH_DIR := $(BUILD)/bench/make

.PHONY: bench bench-verilator bench-sim
bench: bench-verilator bench-sim

$(BENCH_DIR)/verilator/$(BENCH_TOP): $(SIM_MODELS) $(TOP_FILES) $(BENCH_FILES) $(RTL_HEADERS)
	@echo "bench: building $(BENCH_TOP) in Verilator"
	@mkdir -p $(@D)
	@verilator --binary --timing -Wno-fatal -j $(TOOL_THREADS) --timescale $(BENCH_TIMESCALE) $(addprefix -I,$(RTL_INCLUDE)) \
	  --top-module $(BENCH_TOP) -Mdir $(@D) -o $(BENCH_TOP) \
	  $(SIM_MODELS) $(TOP_FILES) $(BENCH_FILES) > $(@D).log 2>&1 || { tail -40 $(@D).log; exit 1; }

# $(call bench_verdict,log)
define bench_verdict
	if grep -v '^- ' $(1) | tail -1 | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL' $(1); then \
	  echo "bench: pass ($(1))"; \
	else \
	  echo "bench: FAIL ($(1))"; tail -20 $(1); failed=1; \
	fi
endef

bench-verilator: $(BENCH_DIR)/verilator/$(BENCH_TOP)
	@failed=0; \
	for words in $(BENCH_PLUSARGS); do \
	  run=$$(echo "$$words" | tr '~' ' '); \
	  name=$$(echo "$$words" | tr -d '+' | tr '~' ','); \
	  echo "bench: Verilator $$run"; \
	  $< $$run +period_ns=$(CORE_PERIOD_NS) > $(BENCH_DIR)/verilator-$$name.log 2>&1 || true; \
	  $(call bench_verdict,$(BENCH_DIR)/verilator-$$name.log); \
	done; \
	exit $$failed

bench-sim: $(SIM_MODELS) $(TOP_FILES) $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	@failed=0; \
	for words in $(BENCH_PLUSARGS); do \
	  run=$$(echo "$$words" | tr '~' ' '); \
	  name=$$(echo "$$words" | tr -d '+' | tr '~' ','); \
	  echo "bench: simulator $$run"; \
	  $(call sim_run,$(BENCH_TOP),$(BENCH_TIMESCALE),$(RTL_INCLUDE),$(SIM_MODELS) $(TOP_FILES) $(BENCH_FILES) $$run +period_ns=$(CORE_PERIOD_NS)) \
	    > $(BENCH_DIR)/sim-$$name.log 2>&1 || true; \
	  $(call bench_verdict,$(BENCH_DIR)/sim-$$name.log); \
	done; \
	exit $$failed

include tb/rate_switch.mk

# Early sign-off on the placed layouts
.PHONY: early early-quad early-top
early: early-quad early-top

early-quad: $(BUILD)/$(QUAD)/place/$(QUAD).def
	$(SIGNOFF) run signoff/$(QUAD).toml --early $<

early-top: $(BUILD)/$(TOP)/place/$(TOP).def
	$(SIGNOFF) run signoff/$(TOP).toml --early $<

# Floorplan and scan targets of the placed layouts
.PHONY: check-floorplan
check-floorplan: $(BUILD)/$(QUAD)/place/$(QUAD).def $(BUILD)/$(TOP)/place/$(TOP).def
	@script=$$(ls scripts/check_floorplan.* 2>/dev/null | head -1); \
	if [ -z "$$script" ]; then echo "check-floorplan: scripts/check_floorplan is missing"; exit 1; fi; \
	case $$script in \
	  *.tcl) $(PNR_RUN) $$script ;; \
	  *.py) python3 $$script ;; \
	  *) $$script ;; \
	esac

# PHY paths of the top between its pins and the quad's
# The quad's PHY window is derived from them. They are measured on the top's
# final layout, one corner a session, and written into the quad's SDC
# between two marker lines, since the quad is built before the top that
# they are measured on.
PHY_PATHS_DIR := $(BUILD)/phy_paths
PHY_PATHS_BEGIN := \# PHY paths, generated
PHY_PATHS_END := \# End of the generated PHY paths

.PHONY: phy-paths
phy-paths: | $(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS)
	@test -s $(BUILD)/$(TOP)/final/$(TOP).odb || { echo "phy-paths: no final layout of $(TOP)"; exit 1; }
	@mkdir -p $(PHY_PATHS_DIR)
	@for corner in slow typical fast; do \
	  PHY_PATHS_BUILD=$(BUILD) PHY_PATHS_CORNER=$$corner PHY_PATHS_OUT=$(PHY_PATHS_DIR)/$$corner.txt \
	    $(PNR_RUN) scripts/phy_paths.tcl > $(PHY_PATHS_DIR)/$$corner.log 2>&1 \
	    || { tail -20 $(PHY_PATHS_DIR)/$$corner.log; exit 1; }; \
	  grep '^phy_paths' $(PHY_PATHS_DIR)/$$corner.log; \
	done
	@{ echo "$(PHY_PATHS_BEGIN) by 'make phy-paths' (scripts/phy_paths.tcl) from the"; \
	  echo "# top's final layout at commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown), in ps. Do not edit by hand."; \
	  echo "set phy_top_paths {"; \
	  cat $(PHY_PATHS_DIR)/slow.txt $(PHY_PATHS_DIR)/typical.txt $(PHY_PATHS_DIR)/fast.txt; \
	  echo "}"; \
	  echo "$(PHY_PATHS_END)"; } > $(PHY_PATHS_DIR)/block.tcl
	@awk -v block=$(PHY_PATHS_DIR)/block.tcl \
	  'index($$0, "$(PHY_PATHS_BEGIN)") == 1 { while ((getline line < block) > 0) print line; skip = 1; found++; next } \
	   skip && index($$0, "$(PHY_PATHS_END)") == 1 { skip = 0; next } !skip { print } \
	   END { if (found != 1 || skip) exit 1 }' sdc/$(QUAD).sdc > $(PHY_PATHS_DIR)/$(QUAD).sdc \
	  || { echo "phy-paths: sdc/$(QUAD).sdc lacks its marker lines"; exit 1; }
	@cp $(PHY_PATHS_DIR)/$(QUAD).sdc sdc/$(QUAD).sdc
	@echo "phy-paths: updated the PHY paths in sdc/$(QUAD).sdc"

# Sign-off
# Both levels run whole, the quad first, followed by the project's own
# checks. Every part runs even when an earlier one fails.
include scripts/checks/checks.mk
OWN_CHECKS := check-floorplan $(OWN_SIGNOFF_CHECKS) rate-switch rate-switch-netlist check-cases

.PHONY: signoff
signoff: all final views
	@failed=""; \
	$(SIGNOFF) run signoff/$(QUAD).toml || failed="$$failed $(QUAD)"; \
	$(SIGNOFF) run signoff/$(TOP).toml || failed="$$failed $(TOP)"; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: both levels and the own checks passed"

# Continuous integration
# Each step is a target. A step that fails counts against the run, unless
# signoff/pending lists it under its own name and the step itself found
# every miss within the figures of that row (only the routed slack checks
# compare their figures with a row). The design checks run beside
# the rest. Both levels are synthesized first, then the layout of both
# levels (the top needs the quad's views) runs beside the netlists' proofs.
# The checks of both layouts come last. Every lane keeps its own thread
# count, and layout and synthesis keep the count of every other build, so
# that CI repeats their results.
CI_DESIGN_STEPS := lint signoff-design
CI_SYNTH_STEPS := synth-quad synth-top
CI_LAYOUT_STEPS := place-quad route-quad check-route-quad equiv-route-quad early-quad \
  place-top route-top check-route-top equiv-route-top early-top
CI_PROOF_STEPS := equiv-quad equiv-top
CI_LAST_STEPS := check-floorplan check-slvt case-routed-slack
CI_STEPS := $(CI_DESIGN_STEPS) $(CI_SYNTH_STEPS) $(CI_PROOF_STEPS) $(CI_LAYOUT_STEPS) $(CI_LAST_STEPS)
CI_DIR := $(BUILD)/ci
CI_DESIGN_THREADS := 4
CI_PROOF_THREADS := 3

.PHONY: signoff-design
signoff-design:
	$(SIGNOFF) run signoff/$(QUAD).toml --only lock,design
	$(SIGNOFF) run signoff/$(TOP).toml -j $(CI_DESIGN_THREADS) --only lock,design,bench,mutants,coverage

# Run a lane of steps in order, one log a step, and note each status
# $(call ci_lane,name,steps,make variables)
define ci_lane
	lane_start=$$(date +%s); \
	for step in $(2); do \
	  start=$$(date +%s); \
	  echo "ci: $(1): $$step started"; \
	  status=0; \
	  $(MAKE) --no-print-directory $$step $(3) > $(CI_DIR)/$$step.log 2>&1 || status=$$?; \
	  echo "$$step $$status $$(( $$(date +%s) - start ))" >> $(CI_DIR)/$(1).steps; \
	  echo "ci: $(1): $$step ended with status $$status after $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "ci: $(1): lane took $$(( $$(date +%s) - lane_start )) s"
endef

.PHONY: ci
ci: | $(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS)
	@rm -rf $(CI_DIR); mkdir -p $(CI_DIR)
	@ci_start=$$(date +%s); \
	{ $(call ci_lane,design,$(CI_DESIGN_STEPS),TOOL_THREADS=$(CI_DESIGN_THREADS)); } & \
	{ \
	  $(call ci_lane,synth,$(CI_SYNTH_STEPS),); \
	  { $(call ci_lane,layout,$(CI_LAYOUT_STEPS),); } & \
	  { $(call ci_lane,proof,$(CI_PROOF_STEPS),EQCHECK_THREADS=$(CI_PROOF_THREADS)); } & \
	  wait; \
	} & \
	wait; \
	$(call ci_lane,last,$(CI_LAST_STEPS),); \
	passed=0; failed=0; pending=""; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  cat $(CI_DIR)/$$step.log; \
	  status=$$(cat $(CI_DIR)/*.steps | awk -v key="$$step" '$$1 == key { print $$2 }'); \
	  listed=$$(awk -v key="$$step" '$$1 == key' signoff/pending 2>/dev/null); \
	  if [ "$$status" = 0 ]; then \
	    passed=$$((passed + 1)); \
	    if [ -n "$$listed" ]; then echo "ci: $$step passed, so its row in signoff/pending can go"; fi; \
	  elif [ -n "$$listed" ] && grep -q '^slack: FAIL as listed' $(CI_DIR)/$$step.log; then \
	    pending="$$pending $$step"; echo "ci: $$step failed within the figures that signoff/pending lists"; \
	  elif [ -n "$$listed" ]; then \
	    failed=$$((failed + 1)); echo "ci: $$step FAILED beyond its row in signoff/pending (status $${status:-none})"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step FAILED (status $${status:-none})"; \
	  fi; \
	done; \
	if [ -n "$$pending" ]; then echo "ci: failed as listed in signoff/pending:$$pending"; fi; \
	echo "ci: step times in seconds:"; cat $(CI_DIR)/*.steps; \
	echo "ci: $$passed passed, $$failed failed in $$(( $$(date +%s) - ci_start )) s"; \
	test $$failed -eq 0

.PHONY: clean
clean:
	rm -rf $(BUILD)/$(QUAD) $(BUILD)/$(TOP) $(BUILD)/kit $(BENCH_DIR)
