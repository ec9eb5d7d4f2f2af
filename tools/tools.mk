# Tools and their recipes

# Programs, versions in tools/README.rst
SYNTH_TOOL := gatesyn
PNR_TOOL := /usr/local/bin/laypnr
EQUIV_TOOL := eqcheck
SIM_TOOL := poppy

# Slow-corner libraries for synthesis, LVT first so that it sets the units, macros last
SYNTH_LIBS = $(foreach vt,$(VT_LIST),$(filter-out %250407.lib.gz,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
             $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# Synthesis of one level into $(1)
define synthesize
	@mkdir -p $(1)
	@echo "synth: $(LEVEL) with $(words $(RTL)) sources"
	@SYNTH_TOP=$(LEVEL) SYNTH_OUT=$(1) SYNTH_THREADS=$(THREADS) \
	  SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_FILES="$(RTL)" SYNTH_BLOCKS="$(BLOCKS)" \
	  SYNTH_SDC=$(SDC) SYNTH_SDC_DIR=$(SIGNOFF_DIR) \
	  $(SYNTH_TOOL) tools/synth.tcl > $(1)/synth.log 2>&1 \
	  || { tail -30 $(1)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-6]" $(1)/synth.log | sed 's/^/synth: /'
endef

# The stock layout flow on the router, with stages called by name
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(LEVEL)/config.mk WORK_HOME=$(CURDIR)/$(BUILD)/orfs \
  OPENROAD_EXE=$(PNR_TOOL) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
  SCAN_EXCLUDE=$(CURDIR)/$(BUILD)/synth/scan_exclude.txt HARDENED_BLOCKS="$(BLOCKS)" \
  LAYOUT_SETTINGS_TCL=$(CURDIR)/tools/layout_settings.tcl \
  $(if $(ROUTE_ARGS_$(LEVEL)),DETAILED_ROUTE_ARGS="$(ROUTE_ARGS_$(LEVEL))")

# Detailed route of the top: the router stops once the count of violations falls slowly, which left 63 of
# them over tiles 0 and 1. With a time limit it goes on with new starts while they gain.
ROUTE_ARGS_rxeq := -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1 -droute_time_limit 2400

# One layout script in a session of its own: $(1) script, $(2) log
define layout_script
	$(PNR_TOOL) -no_init -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# Equivalence of a netlist to the RTL: $(1) netlist, $(2) folder
define equivalence
	@tools/equiv.sh $(LEVEL) $(1) $(BUILD)/synth/stages "$(SYNTH_LIBS)" $(2) $(RTL)
endef

# Netlist as JSON with the pins' directions, for the checks: $(1) netlist, $(2) top, $(3) file, $(4) macro libraries
define netlist_json
	@$(SYNTH_TOOL) json $(foreach vt,LVT RVT SLVT,$(foreach lib,$(filter-out %250407.lib.gz,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)),--lib $(lib))) $(foreach lib,$(4),--macro-lib $(lib)) \
	  --top $(2) -o $(3) $(1) > $(3).log 2>&1 || { tail -5 $(3).log; exit 1; }
endef
