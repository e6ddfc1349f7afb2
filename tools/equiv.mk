# Equivalence of the netlists with the RTL

# Synthesized netlists
.PHONY: equiv equiv-quad equiv-top
equiv: equiv-quad equiv-top

equiv-quad: $(BUILD)/$(QUAD)/synth/synth.v
	$(call eqcheck_netlist,$(QUAD),$<,$(BUILD)/$(QUAD)/synth,$(QUAD_CLOCKS),$(SLOW_LIBS))

equiv-top: $(BUILD)/$(TOP)/synth/synth.v
	$(call eqcheck_netlist,$(TOP),$<,$(BUILD)/$(TOP)/synth,$(TOP_CLOCKS),$(SLOW_LIBS) $(SRAM_LIB))

# Routed netlists

# Scan chains
# The RTL ties the scan outputs of its own chains low, and the routed netlist
# drives them from the last register of each chain, so those outputs are
# taken off both sides and the job holds scan_en and scan_mode low.
EQCHECK_CONSTANTS := {scan_en: 0, scan_mode: 0}
EQCHECK_SCAN_OUTPUT := scan_out_[0-9]+

# Folder that holds the RTL as it was synthesized, with the paths of the
# design descriptions below it
EQCHECK_RTL_DIR ?= .

# Netlist of the routed layout, without taps, fill and decaps
# $(call route_netlist,level)
define route_netlist
$(BUILD)/$(1)/route/$(1).v: $(BUILD)/$(1)/route/$(1).odb scripts/write_netlist.tcl | $(SLOW_LIBS) $(FAST_LIBS)
	@echo "netlist: $(1) route"
	@LEVEL=$(1) BUILD_DIR=$(BUILD) NUM_CORES=$(TOOL_THREADS) PNR_HOOKS=$(PNR_HOOKS) NETLIST_STAGE=route \
	  $(PNR_RUN) scripts/write_netlist.tcl > $(BUILD)/$(1)/route/write_netlist.log 2>&1 || \
	  { tail -20 $(BUILD)/$(1)/route/write_netlist.log; exit 1; }
	@grep '^write_netlist:' $(BUILD)/$(1)/route/write_netlist.log
	@test -s $$@
endef

$(eval $(call route_netlist,$(QUAD)))
$(eval $(call route_netlist,$(TOP)))

# Equivalence job of a netlist with scan chains
# The reference is written again from the RTL, and must match the synthesis
# run's own reference byte for byte before the scan outputs are taken off, so
# that a stale synthesis folder fails here and not as a difference. Scan
# outputs that a level passes through from a black box (the quads' chains at
# the top) are not tied low, and stay compared.
# $(call eqcheck_scan_netlist,level,netlist,work folder,files,black boxes,clock ports,Liberty files,expected exit)
define eqcheck_scan_netlist
	@work=$$(realpath -m $(3)); \
	synth=$$(realpath $(BUILD))/$(1)/synth; \
	rtl_dir=$$(realpath $(EQCHECK_RTL_DIR)); \
	rm -rf $$work; mkdir -p $$work/in; \
	libraries=$$(for lib in $(7); do realpath $$lib; done); \
	reference_options="--top $(1) $$(printf -- '--lib %s ' $$libraries) $(addprefix --blackbox ,$(5)) \
	  $(addprefix -I ,$(RTL_INCLUDE)) --threads $(TOOL_THREADS)"; \
	echo "eqcheck: $(1) reference from the RTL in $$rtl_dir"; \
	( cd $$rtl_dir && $(SYNTH) ref $$reference_options -o $$work/full.v $(4) ) > $$work/reference.log 2>&1 || \
	  { tail -20 $$work/reference.log; exit 1; }; \
	if ! cmp -s $$work/full.v $$synth/reference.v; then \
	  echo "eqcheck: the RTL in $$rtl_dir is not the RTL that $$synth was synthesized from"; exit 1; \
	fi; \
	ports=$$(sed -nE "s/^ *assign ($(EQCHECK_SCAN_OUTPUT)) = 1'h0;$$/\1/p" $$work/full.v); \
	if [ -z "$$ports" ]; then echo "eqcheck: the RTL of $(1) ties no scan output low"; exit 1; fi; \
	echo "eqcheck: $(1) reference without the $$(echo $$ports | wc -w) scan outputs tied low"; \
	( cd $$rtl_dir && $(SYNTH) ref $$reference_options $$(printf -- '--remove-port %s ' $$ports) \
	  -o $$work/in/reference.v $(4) ) >> $$work/reference.log 2>&1 || \
	  { tail -20 $$work/reference.log; exit 1; }; \
	cp -r $$synth/stages $$work/in/stages; \
	echo "eqcheck: $(1) netlist copy without them"; \
	python3 -c 'import re, sys; \
	  text = open(sys.argv[1]).read(); names = set(sys.argv[3:]); \
	  head, body = text.split(");", 1); module, ports = head.split("(", 1); \
	  listed = [port.strip() for port in ports.split(",")]; \
	  missing = names.difference(listed); \
	  missing and sys.exit("eqcheck: not ports of the netlist: " + " ".join(sorted(missing))); \
	  declared = lambda match: match.group(1) + ("wire " if match.group(2) in names else "output ") + match.group(2) + ";"; \
	  body = re.sub(r"^(\s*)output (\S+);$$", declared, body, flags=re.M); \
	  kept = [port for port in listed if port not in names]; \
	  open(sys.argv[2], "w").write(module + "(" + ",\n    ".join(kept) + ");" + body)' \
	  $(2) $$work/in/netlist.v $$ports; \
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$$(for lib in $$libraries; do printf "'%s'\n" $$lib; done | paste -sd, -)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$$(for clock in $(6); do printf "'%s'\n" $$clock; done | paste -sd, -)]"; \
	  echo "control_rule: off"; \
	  echo "constants: $(EQCHECK_CONSTANTS)"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQCHECK_THREADS)"; \
	  echo "budget_wall_s: $(EQCHECK_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $$work/job.yaml; \
	echo "eqcheck: $(1), $(2) against the RTL, in $$work"; \
	start=$$(date +%s); status=0; \
	( cd $$work && $(EQCHECK_RUN) job.yaml ) > $$work/run.txt 2>&1 || status=$$?; \
	grep -h 'Verdict' $$work/run.txt || tail -5 $$work/run.txt; \
	echo "eqcheck: $(1) exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq $(8)
endef

.PHONY: equiv-route equiv-route-quad equiv-route-top
equiv-route: equiv-route-quad equiv-route-top

equiv-route-quad: $(BUILD)/$(QUAD)/route/$(QUAD).v
	$(call eqcheck_scan_netlist,$(QUAD),$<,$(BUILD)/$(QUAD)/eqcheck_route,$(QUAD_FILES),,$(QUAD_CLOCKS),$(SLOW_LIBS),0)

equiv-route-top: $(BUILD)/$(TOP)/route/$(TOP).v
	$(call eqcheck_scan_netlist,$(TOP),$<,$(BUILD)/$(TOP)/eqcheck_route,$(TOP_FILES),$(QUAD),$(TOP_CLOCKS),$(SLOW_LIBS) $(SRAM_LIB),0)

# The check must find one gate changed in the routed quad
.PHONY: equiv-route-bad
equiv-route-bad: $(BUILD)/$(QUAD)/route/$(QUAD).v tests/cases/equiv_bad/change_gate.py
	@mkdir -p $(BUILD)/$(QUAD)/eqcheck_bad
	@python3 tests/cases/equiv_bad/change_gate.py $< $(BUILD)/$(QUAD)/eqcheck_bad/$(QUAD).v
	$(call eqcheck_scan_netlist,$(QUAD),$(BUILD)/$(QUAD)/eqcheck_bad/$(QUAD).v,$(BUILD)/$(QUAD)/eqcheck_bad/work,$(QUAD_FILES),,$(QUAD_CLOCKS),$(SLOW_LIBS),1)
	@echo "equiv-route-bad: the changed gate was found, as it must be"
