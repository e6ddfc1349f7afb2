# Hand-off to chip integration

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_LEVELS := $(QUAD) $(TOP)

# With HANDOFF_REBUILD=no the views are taken as they stand in $(BUILD),
# and make builds nothing, not even a view that is older than its layout.
HANDOFF_REBUILD ?= yes

# Files of one level, each as level:hand-off name:source:view
# The kit has one set of extraction rules, so the final stage extracts once
# and the typical parasitics are the slow extraction, as in the typical
# timing view.
# $(call handoff_files,level)
handoff_files = \
  $(1):$(1).gds:$(BUILD)/$(1)/final/$(1).gds:layout \
  $(1):$(1).lef:$(BUILD)/$(1)/abstract/$(1).lef:abstract \
  $(1):$(1)_slow.lib:$(BUILD)/$(1)/abstract/$(1).lib:timing_SS_0.63V_100C \
  $(1):$(1)_typical.lib:$(BUILD)/$(1)/abstract/$(1)_typical.lib:timing_TT_0.70V_25C \
  $(1):$(1)_fast.lib:$(BUILD)/$(1)/abstract/$(1)_fast.lib:timing_FF_0.77V_0C \
  $(1):$(1).v:$(BUILD)/$(1)/final/$(1).v:netlist \
  $(1):$(1)_slow.spef:$(BUILD)/$(1)/final/$(1)_slow.spef:parasitics_SS \
  $(1):$(1)_typical.spef:$(BUILD)/$(1)/final/$(1)_slow.spef:parasitics_TT \
  $(1):$(1)_fast.spef:$(BUILD)/$(1)/final/$(1)_fast.spef:parasitics_FF \
  $(foreach mode,$(SDC_MODES),$(1):$(1)_$(mode).sdc:$(BUILD)/$(1)/views/$(1)_$(mode).sdc:constraints_$(mode))

HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))
HANDOFF_SOURCES := $(sort $(foreach entry,$(HANDOFF_FILES),$(word 3,$(subst :, ,$(entry)))))
HANDOFF_DEFS := $(foreach level,$(HANDOFF_LEVELS),$(BUILD)/$(level)/final/$(level).def)

ifeq ($(HANDOFF_REBUILD),no)
HANDOFF_NEEDS :=
else
HANDOFF_NEEDS := $(HANDOFF_SOURCES) $(HANDOFF_DEFS)
endif

.PHONY: handoff
handoff: $(HANDOFF_NEEDS)
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LEVELS))
	@problems=$(HANDOFF_DIR)/problems.txt; : > $$problems; \
	\
	echo "handoff: gathering the views of $(HANDOFF_LEVELS) into $(HANDOFF_DIR)"; \
	for entry in $(HANDOFF_FILES); do \
	  IFS=: read -r level name source view <<< "$$entry"; \
	  if [ ! -s "$$source" ]; then \
	    echo "$$source is missing or empty" >> $$problems; continue; \
	  fi; \
	  cp -L "$$source" $(HANDOFF_DIR)/$$level/$$name; \
	done; \
	\
	for level in $(HANDOFF_LEVELS); do \
	  def=$(BUILD)/$$level/final/$$level.def; \
	  lef=$(BUILD)/$$level/abstract/$$level.lef; \
	  log=$(HANDOFF_DIR)/pin_check_$$level.log; \
	  if [ ! -s $$def ] || [ ! -s $$lef ]; then \
	    echo "$$level: no final DEF or abstract to compare" >> $$problems; continue; \
	  fi; \
	  echo "handoff: comparing the abstract of $$level with its final layout"; \
	  if ! tclsh scripts/pin_order.tcl -check $$level flow/pins/$$level.pins $$def $$lef > $$log 2>&1; then \
	    grep -v FAIL $$log >> $$problems || true; \
	    grep -q FAIL $$log || echo "$$level: the pin check stopped, see $$log" >> $$problems; \
	  fi; \
	  cat $$log; \
	done; \
	\
	commit=$$(git rev-parse HEAD 2>/dev/null || echo unknown); \
	if [ $$commit = unknown ]; then tree="unknown, no git checkout"; \
	else \
	  changed=$$(git status --porcelain | wc -l); \
	  if [ $$changed -eq 0 ]; then tree=clean; else tree="modified, $$changed files differ from the commit"; fi; \
	fi; \
	{ \
	  echo "# Hankora-PCS hand-off"; \
	  if [ -s $$problems ]; then echo "status REJECTED, $$(wc -l < $$problems) problems:"; sed 's/^/  /' $$problems; \
	  else echo "status complete"; fi; \
	  echo "commit $$commit"; \
	  echo "tree $$tree"; \
	  echo "written $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	  echo "note the kit has one set of extraction rules, so the slow, typical and fast SPEF of a level are one extraction"; \
	  echo "note the Liberty views of $(TOP) time mode pcie; kr and shift need the netlists, SPEF and mode SDC"; \
	  echo "# level file bytes sha256 view"; \
	  for entry in $(HANDOFF_FILES); do \
	    IFS=: read -r level name source view <<< "$$entry"; \
	    file=$(HANDOFF_DIR)/$$level/$$name; \
	    [ -s $$file ] || continue; \
	    echo "$$level $$name $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1) $${view//_/ }"; \
	  done; \
	} > $(HANDOFF_DIR)/MANIFEST; \
	rm -f $$problems; \
	cat $(HANDOFF_DIR)/MANIFEST; \
	if grep -q '^status REJECTED' $(HANDOFF_DIR)/MANIFEST; then \
	  echo "handoff: FAIL, see $(HANDOFF_DIR)/MANIFEST"; exit 1; \
	fi; \
	echo "handoff: $(HANDOFF_DIR) holds $(words $(HANDOFF_FILES)) files of $(HANDOFF_LEVELS)"

# Pin order of both levels in the integration notes
PIN_ORDER_SOURCE ?= the final layouts of both levels
PIN_ORDER_ARGUMENTS := $(foreach level,$(HANDOFF_LEVELS),$(level) flow/pins/$(level).pins $(BUILD)/$(level)/final/$(level).def)

.PHONY: pin-order
pin-order: $(if $(filter no,$(HANDOFF_REBUILD)),,$(HANDOFF_DEFS))
	PIN_ORDER_SOURCE='$(PIN_ORDER_SOURCE)' tclsh scripts/pin_order.tcl doc/pin_order.rst $(PIN_ORDER_ARGUMENTS)

# Clock arrivals quoted in the integration notes, on the final layouts
.PHONY: measure-clocks
measure-clocks: | $(SLOW_LIBS) $(FAST_LIBS)
	$(CHECK_RUN) scripts/measure_clocks.tcl
