# Team tools

# Synthesis, place and route, simulation and equivalence. Every other file
# reaches them through these variables.
SYNTH   ?= gatesyn
PNR     ?= laypnr
SIM     ?= poppy
EQCHECK ?= eqcheck

TOOL_THREADS ?= 8

# Threads of an equivalence proof, which CI runs beside the layout
EQCHECK_THREADS ?= $(TOOL_THREADS)

# Versions, which also enter the stage hashes
TOOL_VERSIONS := $(shell for tool in $(SYNTH) $(PNR) $(SIM) $(EQCHECK); do $$tool --version 2>&1 | head -1; done)

# Synthesis
# tools/synth.tcl reads SYNTH_TOP, SYNTH_FILES, SYNTH_INCLUDE, SYNTH_DEFINES, SYNTH_BLACKBOX,
# SYNTH_LIBS, SYNTH_MACRO_LIBS, SYNTH_LEFS, SYNTH_SDC, SYNTH_MODE and
# SYNTH_OUT from the environment.
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = SYNTH_THREADS=$(TOOL_THREADS) $(SYNTH) $(SYNTH_SCRIPT)

# Lint on the synthesis reader, with the kit cells declared as trusted
# $(call synth_lint,top,files)
SYNTH_LINT = $(SYNTH) lint --rules chip --threads $(TOOL_THREADS) --ours sim/kit_cells.sv --ours sim/fakeram7_128x64.sv
synth_lint = $(SYNTH_LINT) $(addprefix -I,$(RTL_INCLUDE)) --top $(1) $(2)

# Place and route, a Tcl script at a time
PNR_RUN = $(PNR) -no_init -no_splash -exit -threads $(TOOL_THREADS)

# Options of the place-and-route tool's own, which the flow reads last
PNR_HOOKS := tools/pnr_hooks.tcl

# Four-state simulation, compiled and run at once, with a fixed seed
# $(call sim_run,top,timescale,include folders,files and plusargs)
SIM_RUN = $(SIM) sim --threads $(TOOL_THREADS)
sim_run = $(SIM_RUN) $(addprefix -I,$(3)) --timescale $(2) --top $(1) --seed 1 $(4)

# Verilator through the simulator's front end
SIM_VERILATE = $(SIM) verilate

# Equivalence of a netlist with the RTL, from a job file
EQCHECK_RUN = $(EQCHECK) --config

# Equivalence job of one level
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so the job runs in the real build folder with its inputs one
# folder below. The reference and stages come from the same synthesis run.
EQCHECK_WALL_S ?= 1800

# $(call eqcheck_netlist,level,netlist,synthesis folder,clock ports,Liberty files)
define eqcheck_netlist
	@work=$$(realpath -m $(BUILD))/$(1)/eqcheck; \
	rm -rf $$work; mkdir -p $$work/in; \
	cp $(3)/reference.v $(3)/reference.v.boxes $$work/in/; \
	cp -r $(3)/stages $$work/in/stages; \
	cp $(2) $$work/in/netlist.v; \
	libraries=$$(for lib in $(5); do printf "'%s'\n" "$$(realpath $$lib)"; done | paste -sd, -); \
	clocks=$$(for clock in $(4); do printf "'%s'\n" "$$clock"; done | paste -sd, -); \
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$$libraries]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$$clocks]"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQCHECK_THREADS)"; \
	  echo "budget_wall_s: $(EQCHECK_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $$work/job.yaml; \
	echo "eqcheck: $(1), $(2) against the RTL"; \
	cd $$work && $(EQCHECK_RUN) job.yaml > run.txt 2>&1; status=$$?; \
	grep -h 'Verdict' run.txt || tail -5 run.txt; \
	exit $$status
endef
