# Rate switch under traffic

include tools/sim_gate.mk

# The bench comes from RATE_SWITCH_BENCH and the RTL from RATE_SWITCH_RTL,
# so that a patched copy can stand in for either.
RATE_SWITCH_BENCH ?= .
RATE_SWITCH_RTL ?= .
RATE_SWITCH_SEED ?= 1
RATE_SWITCH_S ?= 3600
RATE_SWITCH_DIR = $(BUILD)/rate_switch
RATE_SWITCH_TEST = +test=rate_switch_traffic +period_ns=$(CORE_PERIOD_NS) +seed=$(RATE_SWITCH_SEED)
RATE_SWITCH_BENCH_FILES = $(addprefix $(RATE_SWITCH_BENCH)/,$(BENCH_FILES) tb/hankora_tb_rate_monitor.sv)
RATE_SWITCH_INCLUDE = $(addprefix $(RATE_SWITCH_RTL)/,$(RTL_INCLUDE))
RATE_SWITCH_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Run the bench once and judge it as the bench rules do
# $(call rate_switch_run,name,design files and options)
define rate_switch_run
	@mkdir -p $(RATE_SWITCH_DIR)
	@echo "rate-switch: $(1), seed $(RATE_SWITCH_SEED)"
	@timeout $(RATE_SWITCH_S) $(call sim_run,$(BENCH_TOP),$(BENCH_TIMESCALE),$(RATE_SWITCH_INCLUDE),$(call sim_define,HANKORA_RATE_MONITOR) \
	  $(2) $(RATE_SWITCH_BENCH_FILES) $(RATE_SWITCH_TEST)) > $(RATE_SWITCH_DIR)/$(1).log 2>&1 || true
	@grep -E '^PHY clock|^ERROR|pma_kr cycles|PHY word|^quad [0-9]|errors of the lane checks|errors$$' $(RATE_SWITCH_DIR)/$(1).log || true
	@failed=0; $(call bench_verdict,$(RATE_SWITCH_DIR)/$(1).log); exit $$failed
endef

.PHONY: rate-switch rate-switch-netlist rate-switch-slow rate-switch-fast rate-switch-bad

rate-switch:
	$(call rate_switch_run,rtl,$(SIM_MODELS) $(addprefix $(RATE_SWITCH_RTL)/,$(TOP_FILES)))

# Quad netlist with the layout's delays
# The quad's final netlist stands in for the quad RTL in all four places,
# each annotated with the delays of one corner, the slowest at SS and the
# fastest at FF. The kit's cell models carry the specify paths that the
# delays land on. They exist for RVT alone, so the LVT and SLVT cells are
# copies under their own names, and their time precision is raised to the
# bench's 1 ps so that no delay is rounded to 10 ps.
RATE_SWITCH_LAYOUT ?= $(BUILD)/$(QUAD)/final
RATE_SWITCH_NETLIST = $(RATE_SWITCH_LAYOUT)/$(QUAD).v
RATE_SWITCH_CELLS = $(RATE_SWITCH_DIR)/cells.v
RATE_SWITCH_KIT_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
RATE_SWITCH_GATE_FILES = $(RATE_SWITCH_CELLS) sim/fakeram7_128x64.sv \
  $(addprefix $(RATE_SWITCH_RTL)/,$(filter-out rtl/quad/%,$(TOP_FILES))) $(RATE_SWITCH_NETLIST)
RATE_SWITCH_QUADS = u_quad_0 u_quad_1 u_quad_2 u_quad_3

$(RATE_SWITCH_CELLS): $(RATE_SWITCH_KIT_MODELS)
	@mkdir -p $(@D)
	@echo "rate-switch: cell models from $(words $^) kit files"
	@for vt in R L SL; do \
	  for model in $^; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e 's#`timescale 1ns/10ps#`timescale 1ns/1ps#' $$model; \
	  done; \
	done > $@

# Write the delays of one corner from the final layout
$(RATE_SWITCH_DIR)/$(QUAD)_%.sdf: $(RATE_SWITCH_LAYOUT)/$(QUAD).odb | $(SLOW_LIBS) $(FAST_LIBS)
	@mkdir -p $(@D)
	@echo "rate-switch: delays of $(QUAD) at the $* corner"
	@RATE_SWITCH_CORNER=$* RATE_SWITCH_LAYOUT=$(RATE_SWITCH_LAYOUT) RATE_SWITCH_KIT=$(abspath $(BUILD))/kit \
	  RATE_SWITCH_SDC=sdc/$(QUAD).sdc RATE_SWITCH_SDF=$@ \
	  $(PNR_RUN) tb/rate_switch_sdf.tcl > $(RATE_SWITCH_DIR)/sdf_$*.log 2>&1 || { tail -20 $(RATE_SWITCH_DIR)/sdf_$*.log; exit 1; }
	@grep '^rate_switch_sdf' $(RATE_SWITCH_DIR)/sdf_$*.log

# $(call rate_switch_gate,corner,min or max)
define rate_switch_gate
	$(call rate_switch_run,netlist_$(1),$(RATE_SWITCH_GATE_FILES) $(call sim_define,HANKORA_QUAD_NETLIST) $(SIM_SDF_OPTIONS) \
	  $(foreach quad,$(RATE_SWITCH_QUADS),$(call sim_sdf,$(2),$(BENCH_TOP).dut.$(quad),$(RATE_SWITCH_DIR)/$(QUAD)_$(1).sdf)) \
	  $(call sim_timing_checks,$(RATE_SWITCH_DIR)/timing_checks_$(1).txt))
endef

rate-switch-slow: $(RATE_SWITCH_CELLS) $(RATE_SWITCH_DIR)/$(QUAD)_slow.sdf
	$(call rate_switch_gate,slow,max)

rate-switch-fast: $(RATE_SWITCH_CELLS) $(RATE_SWITCH_DIR)/$(QUAD)_fast.sdf
	$(call rate_switch_gate,fast,min)

rate-switch-netlist:
	@failed=""; \
	for corner in slow fast; do \
	  $(RATE_SWITCH_MAKE) rate-switch-$$corner || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "rate-switch: netlist failed at:$$failed"; exit 1; fi

# Bad case: a switch whose legs overlap
# The copy raises the new leg at once and drops the old one only after the
# new one is seen, so both legs reach the OR cell together and the run must
# fail on a short pulse.
RATE_SWITCH_BAD_DIR = $(abspath $(BUILD))/rate_switch/overlap

rate-switch-bad:
	@rm -rf $(RATE_SWITCH_BAD_DIR)
	@mkdir -p $(RATE_SWITCH_BAD_DIR)
	@cp -r $(RATE_SWITCH_RTL)/rtl $(RATE_SWITCH_BAD_DIR)/
	@patch -s -d $(RATE_SWITCH_BAD_DIR) -p1 < tests/cases/rate_switch_overlap/pcs_rate_control.patch
	@if $(RATE_SWITCH_MAKE) rate-switch RATE_SWITCH_RTL=$(RATE_SWITCH_BAD_DIR) \
	  RATE_SWITCH_DIR=$(RATE_SWITCH_BAD_DIR) > $(RATE_SWITCH_BAD_DIR)/make.log 2>&1; then \
	  echo "rate-switch: FAIL (the overlapping switch passed, see $(RATE_SWITCH_BAD_DIR)/make.log)"; exit 1; \
	fi; \
	line=$$(grep -m1 -E 'rate clock (high|low) pulse of' $(RATE_SWITCH_BAD_DIR)/rtl.log) || { \
	  echo "rate-switch: FAIL (the overlapping switch failed for another reason, see $(RATE_SWITCH_BAD_DIR)/rtl.log)"; exit 1; }; \
	echo "rate-switch: the overlapping switch failed as it must: $$line"
