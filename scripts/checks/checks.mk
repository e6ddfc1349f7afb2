# Sign-off checks of the project's own

# They read the final views in $(CHECK_VIEWS)/LEVEL/final, the kit in
# $(BUILD)/kit and the sign-off reports, and write to $(CHECK_OUT).
CHECK_THREADS ?= 2
CHECK_SIM_THREADS ?= 4
CHECK_SESSION_S ?= 1200
CHECK_BUILD_S ?= 3600
CHECK_VIEWS ?= $(BUILD)
CHECK_OUT ?= $(BUILD)/checks
CHECK_SIGNOFF_REPORTS ?= build/signoff
CHECK_ENV = CHECK_BUILD=$(abspath $(CHECK_VIEWS)) CHECK_KIT=$(abspath $(BUILD))/kit CHECK_OUT=$(abspath $(CHECK_OUT)) \
  CHECK_THREADS=$(CHECK_THREADS) CHECK_SESSION_S=$(CHECK_SESSION_S) \
  CHECK_SIGNOFF_REPORTS=$(abspath $(CHECK_SIGNOFF_REPORTS))
CHECK_RUN = $(CHECK_ENV) $(PNR) -no_init -no_splash -exit -threads $(CHECK_THREADS)

# Sub-makes read the same makefile as this one
CHECK_MAKE = $(MAKE) --no-print-directory -f $(CHECK_MAKEFILE)
CHECK_MAKEFILE := $(firstword $(MAKEFILE_LIST))

OWN_SIGNOFF_CHECKS := check-flat-timing check-clock-tree check-scan check-reset-x check-targets

.PHONY: own-checks $(OWN_SIGNOFF_CHECKS) check-shift-clocks check-scan-quad check-scan-top
own-checks:
	@failed=""; \
	for check in $(OWN_SIGNOFF_CHECKS); do \
	  $(CHECK_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; \
	echo "own-checks: all passed"

# Flat timing of the top with the quads' netlists, every mode and corner
check-flat-timing: | $(SLOW_LIBS) $(FAST_LIBS)
	$(CHECK_RUN) scripts/checks/flat_timing.tcl

# Insertion, skew, slew and cells of every clock tree, for each level, mode
# and corner, two sessions side by side
CHECK_TREE_SESSIONS ?= 2
check-clock-tree: | $(SLOW_LIBS) $(FAST_LIBS)
	CHECK_PARALLEL=$(CHECK_TREE_SESSIONS) $(CHECK_RUN) scripts/checks/clock_tree.tcl

# Shift timing with nothing unclocked (DR-4), slack left to check-flat-timing
check-shift-clocks: | $(SLOW_LIBS)
	CHECK_MODES=shift CHECK_CORNERS=slow CHECK_SLACK=0 $(CHECK_RUN) scripts/checks/flat_timing.tcl

# Scan shift through every chain of both levels
# Verilator had not built the flat top after 40 minutes, so there the quad is
# verilated once as a hierarchical block (14 minutes in all). The quad alone
# is built flat, since Verilator's hierarchical build fails to link it.
SCAN_DIR = $(abspath $(CHECK_OUT))/scan
SCAN_HIERARCHY_$(TOP) = --hierarchical scripts/checks/scan_blocks.vlt
SCAN_NETLISTS_$(QUAD) = $(CHECK_VIEWS)/$(QUAD)/final/$(QUAD).v
SCAN_NETLISTS_$(TOP) = $(CHECK_VIEWS)/$(QUAD)/final/$(QUAD).v $(CHECK_VIEWS)/$(TOP)/final/$(TOP).v
SCAN_SHIFT_S ?= 600

# $(call scan_shift,level)
define scan_shift
	@CHECK_LEVEL=$(1) $(CHECK_RUN) scripts/checks/scan_chains.tcl
	@tclsh scripts/checks/scan_models.tcl $(SCAN_DIR)/$(1) $(BUILD)/kit/ss $(SCAN_NETLISTS_$(1))
	@echo "scan: building the shift bench of $(1) in Verilator"
	@rm -rf $(SCAN_DIR)/$(1)/obj
	@timeout $(CHECK_BUILD_S) verilator --binary --timing $(SCAN_HIERARCHY_$(1)) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps -j $(CHECK_SIM_THREADS) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
	  --top-module scan_bench -Mdir $(SCAN_DIR)/$(1)/obj -o scan_bench \
	  $(SCAN_DIR)/$(1)/cells.v sim/fakeram7_128x64.sv \
	  $(addprefix $(SCAN_DIR)/$(1)/,$(notdir $(SCAN_NETLISTS_$(1)))) $(SCAN_DIR)/$(1)/scan_bench.sv \
	  > $(SCAN_DIR)/$(1)/build.log 2>&1 || { tail -20 $(SCAN_DIR)/$(1)/build.log; echo "scan: FAIL ($(1) bench did not build)"; exit 1; }
	@echo "scan: shifting every chain of $(1)"
	@timeout $(SCAN_SHIFT_S) $(SCAN_DIR)/$(1)/obj/scan_bench +verilator+rand+reset+2 \
	  > $(SCAN_DIR)/$(1)/shift.log 2>&1 || true
	@grep -v ' 0 wrong' $(SCAN_DIR)/$(1)/shift.log | grep '^scan_shift\|^SCAN' || true
	@if grep -q '^SCAN PASS' $(SCAN_DIR)/$(1)/shift.log && ! grep -q '^SCAN FAIL' $(SCAN_DIR)/$(1)/shift.log; then \
	  echo "scan: $(1) pass"; \
	else \
	  echo "scan: FAIL ($(1), see $(SCAN_DIR)/$(1)/shift.log)"; exit 1; \
	fi
endef

check-scan-quad: | $(SLOW_LIBS)
	$(call scan_shift,$(QUAD))

check-scan-top: | $(SLOW_LIBS)
	$(call scan_shift,$(TOP))

check-scan:
	@failed=""; \
	for check in check-scan-quad check-scan-top check-shift-clocks; do \
	  $(CHECK_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-scan: failed:$$failed"; exit 1; fi

# Four-state simulation: no control output unknown after reset
# The bench runs once with the PHY clocks running from power-up and once with
# them stopped until after the resets. RESET_ROOT moves the sources to a
# patched copy.
RESET_ROOT ?= .
RESET_DIR = $(abspath $(CHECK_OUT))/reset
RESET_SIM_S ?= 1800
RESET_POWER_UP := running stopped

check-reset-x:
	@mkdir -p $(RESET_DIR)
	@failed=""; \
	for power_up in $(RESET_POWER_UP); do \
	  log=$(RESET_DIR)/reset_$$power_up.log; \
	  plusargs=""; \
	  if [ $$power_up = stopped ]; then plusargs=+phy_stopped_at_power_up; fi; \
	  echo "reset: four-state simulation of the RTL from an unknown state, PHY clocks $$power_up at power-up"; \
	  timeout $(RESET_SIM_S) $(call sim_run,reset_bench,1ns/1ps,$(addprefix $(RESET_ROOT)/,$(RTL_INCLUDE)),$(SIM_MODELS) $(addprefix $(RESET_ROOT)/,$(TOP_FILES)) scripts/checks/reset_bench.sv $$plusargs) > $$log 2>&1 \
	    && status=0 || status=$$?; \
	  grep '^reset_check\|^RESET' $$log || tail -20 $$log; \
	  if [ $$status -eq 0 ] && tail -5 $$log | grep -q '^RESET PASS'; then \
	    echo "reset: pass with the PHY clocks $$power_up at power-up"; \
	  else \
	    echo "reset: FAIL (PHY clocks $$power_up at power-up, status $$status, see $$log)"; \
	    failed="$$failed $$power_up"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then exit 1; fi; \
	echo "reset: pass"

# Utilization, channels, SLVT share, instance count, IR drop, clock slew
check-targets: | $(SLOW_LIBS)
	$(CHECK_RUN) scripts/checks/targets.tcl

# Cells of each layout stage by class, and the synthesized cells by unit
.PHONY: report-cells
report-cells:
	python3 scripts/checks/cell_classes.py $(CHECK_VIEWS) --out $(CHECK_OUT)/cells/cells.txt \
	  --units $(CHECK_OUT)/cells/units.rst

# Bad cases
# Each check must fail on its case in tests/cases, with the line named here.
CASES := tests/cases
CASE_OUT = $(abspath $(BUILD))/checks/cases
CHECK_CASES := case-flat-timing case-clock-tree case-scan case-reset-x case-targets case-routed-slack rate-switch-bad

# $(call bad_case,name,command,expected line)
define bad_case
	@mkdir -p $(CASE_OUT)
	@echo "cases: $(1), expecting '$(3)'"
	@if $(2) > $(CASE_OUT)/$(1).log 2>&1; then \
	  echo "cases: FAIL ($(1) passed its bad case, see $(CASE_OUT)/$(1).log)"; exit 1; \
	fi; \
	line=$$(grep -m1 -E '$(3)' $(CASE_OUT)/$(1).log) || { \
	  echo "cases: FAIL ($(1) failed for another reason, see $(CASE_OUT)/$(1).log)"; exit 1; }; \
	echo "cases: $(1) failed as it must: $$line"
endef

.PHONY: check-cases $(CHECK_CASES)
check-cases:
	@failed=""; \
	for case in $(CHECK_CASES); do \
	  $(CHECK_MAKE) $$case || failed="$$failed $$case"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-cases: failed:$$failed"; exit 1; fi; \
	echo "check-cases: every check failed on its bad case"

case-flat-timing:
	$(call bad_case,flat_timing_clock_slew,CHECK_SDC=$(abspath $(CASES))/flat_timing_clock_slew/hankora_pcs.sdc \
	  CHECK_MODES=pcie CHECK_CORNERS=slow $(CHECK_MAKE) check-flat-timing \
	  CHECK_OUT=$(CASE_OUT)/flat_timing_clock_slew,clock-path slew worst .* [1-9][0-9]* over)

case-clock-tree:
	$(call bad_case,clock_tree_slow_switch,CHECK_SDC_DIR=$(abspath $(CASES))/clock_tree_slow_switch CHECK_LEVELS=$(QUAD) \
	  $(CHECK_MAKE) check-clock-tree CHECK_OUT=$(CASE_OUT)/clock_tree_slow_switch,pma_pcie .* FAIL)
	$(call bad_case,clock_tree_slow_switch_top,CHECK_SDC_DIR=$(abspath $(CASES))/clock_tree_slow_switch CHECK_LEVELS=$(TOP) \
	  CHECK_MODES=kr CHECK_CORNERS=slow $(CHECK_MAKE) check-clock-tree CHECK_OUT=$(CASE_OUT)/clock_tree_slow_switch_top,pma_kr_2 .* FAIL)
	$(call bad_case,clock_tree_path_slew,CHECK_SDC_DIR=$(abspath $(CASES))/clock_tree_path_slew CHECK_LEVELS=$(QUAD) \
	  CHECK_MODES=pcie $(CHECK_MAKE) check-clock-tree CHECK_OUT=$(CASE_OUT)/clock_tree_path_slew,clock-path slew .* [1-9][0-9]* over)

case-scan:
	$(call bad_case,scan_enable_cut,$(CHECK_MAKE) check-scan-quad \
	  CHECK_VIEWS=$(CASES)/scan_enable_cut CHECK_OUT=$(CASE_OUT)/scan_enable_cut,^SCAN FAIL)

case-reset-x:
	@rm -rf $(CASE_OUT)/reset_unknown_bvalid/source
	@mkdir -p $(CASE_OUT)/reset_unknown_bvalid/source
	@cp -r rtl $(CASE_OUT)/reset_unknown_bvalid/source/
	@patch -s -d $(CASE_OUT)/reset_unknown_bvalid/source -p1 < $(CASES)/reset_unknown_bvalid/hankora_regs.patch
	$(call bad_case,reset_unknown_bvalid,$(CHECK_MAKE) check-reset-x \
	  RESET_ROOT=$(CASE_OUT)/reset_unknown_bvalid/source CHECK_OUT=$(CASE_OUT)/reset_unknown_bvalid,s_axi_bvalid unknown)

# A listed step passes CI only within its row's figures
SLACK_CASE := $(CASES)/routed_slack_beyond
SLACK_CHECK = python3 scripts/routed_slack.py --pending $(SLACK_CASE)/pending --step check-route-top

.PHONY: case-routed-slack
case-routed-slack:
	$(call bad_case,routed_slack_worse,$(SLACK_CHECK) $(SLACK_CASE)/worse.rpt,worse than the row)
	$(call bad_case,routed_slack_unnamed_hold,$(SLACK_CHECK) $(SLACK_CASE)/unnamed_hold.rpt,not named in signoff/pending)
	$(call bad_case,routed_slack_within,$(SLACK_CHECK) $(SLACK_CASE)/within.rpt,^slack: FAIL as listed)
	@if grep -q '^slack: FAIL as listed' $(CASE_OUT)/routed_slack_worse.log $(CASE_OUT)/routed_slack_unnamed_hold.log; then \
	  echo "cases: FAIL (a miss beyond its row was taken as listed)"; exit 1; fi

case-targets:
	$(call bad_case,targets_ir_over,$(CHECK_MAKE) check-targets \
	  CHECK_SIGNOFF_REPORTS=$(CASES)/targets_ir_over/signoff CHECK_OUT=$(CASE_OUT)/targets_ir_over,static IR drop .* FAIL)
