# Scan shift and reset of the routed netlists in the simulator

SCAN_DIR ?= $(BUILD)/scan
SCAN_CUT ?=
SCAN_SEED ?= 1
RESET_OPEN ?=
SCAN_CELLS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)) \
  $(PLATFORM_DIR)/verilog/stdcell/empty.v
SCAN_BENCH_rxeq_tile := tests/scan/scan_shift_tb.sv
SCAN_BENCH_rxeq := tests/scan/top_scan_shift_tb.sv
SCAN_NETLISTS := $(SCAN_DIR)/$(LEVEL).v $(foreach block,$(BLOCKS),$(SCAN_DIR)/$(block).v)
SCAN_MODELS := $(foreach macro,$(MACROS),rtl/models/$(macro).sv)
SCAN_SIM = $(SIM_TOOL) sim -nospecify --threads $(THREADS) --timescale 1ns/1ps
SCAN_LIBRARY = $(addprefix -v ,$(SCAN_CELLS)) -v cells_lvt.v

.PHONY: scan-shift reset-x-tile reset-x-top

# A floorplan run clears the level's results, so the final DEF stands in for a database it has removed
scan_build = build/$(1)$(if $(TAPS),_taps$(TAPS))
scan_layout = $(or $(wildcard $(call scan_build,$(1))/orfs/results/asap7/$(1)/base/6_final.odb),$(call scan_build,$(1))/final/$(1).def)
SCAN_LEFS = $(LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_LIST),$(LEF_DIR)/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef) $(filter %.lef,$(VIEWS))

# Netlist of a level's final layout, tap cells left out, written again once the layout is newer: $(1) level, $(2) layout.
# The layout is no prerequisite, since the final DEF's own rule would take the level through the whole flow again.
define scan_netlist
$(SCAN_DIR)/$(1).v: FORCE
	@test -f $(2) || { echo "scan-shift: $(2) is missing"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@if [ $$@ -nt $(2) ]; then exit 0; fi; \
	  database=$(2); \
	  if [ $(suffix $(2)) = .def ]; then \
	    database=$(SCAN_DIR)/$(1).odb; \
	    LAYOUT_LEFS="$(SCAN_LEFS)" LAYOUT_DEF=$(2) LAYOUT_DB=$$$$database \
	      $(call layout_script,scripts/layout_from_def.tcl,$(SCAN_DIR)/$(1)_db.log); \
	  fi; \
	  LAYOUT_DB=$$$$database LAYOUT_VERILOG=$$@ \
	    $(call layout_script,scripts/write_verilog.tcl,$(SCAN_DIR)/$(1)_netlist.log); \
	  echo "scan-shift: wrote $$@ from $(2)"
endef
$(foreach level,$(sort $(LEVEL) $(BLOCKS)),$(eval $(call scan_netlist,$(level),$(call scan_layout,$(level)))))

# The kit models only the RVT cells, so the LVT ones get renamed copies
$(SCAN_DIR)/cells_lvt.v: $(SCAN_CELLS) scripts/scan_shift.py
	@mkdir -p $(dir $@)
	@python3 scripts/scan_shift.py models $(SCAN_CELLS) --suffix L --out $@

# Trace the chains through the blocks and shift a pattern through them. SCAN_CUT=N opens chain N in a copy first.
scan-shift: $(SCAN_NETLISTS) $(SCAN_DIR)/cells_lvt.v
	@test -n "$(SCAN_BENCH_$(LEVEL))" || { echo "scan-shift: no bench for $(LEVEL)"; exit 1; }
	@python3 scripts/scan_shift.py trace $(SCAN_NETLISTS) --top $(LEVEL) --args $(SCAN_DIR)/chains.f \
	  $(addprefix --exclude-list ,$(wildcard $(BUILD)/synth/scan_exclude.txt))
	@start=$$EPOCHREALTIME; netlist=$(CURDIR)/$<; \
	  if [ -n "$(SCAN_CUT)" ]; then \
	    python3 scripts/scan_shift.py cut $(SCAN_NETLISTS) --top $(LEVEL) --chain $(SCAN_CUT) \
	      --out $(SCAN_DIR)/$(LEVEL)_cut.v || exit 1; \
	    netlist=$(CURDIR)/$(SCAN_DIR)/$(LEVEL)_cut.v; \
	  fi; \
	  echo "scan-shift: simulating $$netlist"; \
	  cd $(SCAN_DIR) && $(SCAN_SIM) --top $(basename $(notdir $(SCAN_BENCH_$(LEVEL)))) \
	    $(CURDIR)/$(SCAN_BENCH_$(LEVEL)) $$netlist $(addprefix $(CURDIR)/,$(filter-out $<,$(SCAN_NETLISTS)) $(SCAN_MODELS)) \
	    $(SCAN_LIBRARY) -f chains.f +seed=$(SCAN_SEED) 2>&1 | tee shift.log | grep -E "^(scan|SCAN)|ERROR"; \
	  status=$${PIPESTATUS[0]}; \
	  echo "scan-shift: $$(awk "BEGIN { printf \"%.1f\", $$EPOCHREALTIME - $$start }") s, log $(SCAN_DIR)/shift.log"; \
	  test $$status -eq 0 && grep -q "^SCAN PASS" shift.log

# Reset of the routed tile from an unknown state, functional inputs at their reset values
reset-x-tile: $(SCAN_DIR)/$(LEVEL).v $(SCAN_DIR)/cells_lvt.v
	@test "$(LEVEL)" = rxeq_tile || { echo "reset-x-tile: the bench drives rxeq_tile only"; exit 1; }
	@echo "reset-x-tile: simulating $<"
	@cd $(SCAN_DIR) && $(SCAN_SIM) --top tile_reset_x_tb \
	  $(CURDIR)/tests/reset/tile_reset_x_tb.sv $(CURDIR)/$< $(SCAN_LIBRARY) \
	  2>&1 | tee reset.log | grep -E "reset:|RESET|ERROR"; \
	  test $${PIPESTATUS[0]} -eq 0 && grep -q "^RESET PASS" reset.log

# Reset of the routed block from an unknown state. RESET_OPEN=PORT opens the data input of that output's flop first.
reset-x-top: $(SCAN_NETLISTS) $(SCAN_DIR)/cells_lvt.v
	@test "$(LEVEL)" = rxeq || { echo "reset-x-top: the bench drives rxeq only"; exit 1; }
	@start=$$EPOCHREALTIME; netlist=$(CURDIR)/$<; \
	  if [ -n "$(RESET_OPEN)" ]; then \
	    python3 scripts/scan_shift.py open $(SCAN_NETLISTS) --top $(LEVEL) --port $(RESET_OPEN) \
	      --out $(SCAN_DIR)/$(LEVEL)_open.v || exit 1; \
	    netlist=$(CURDIR)/$(SCAN_DIR)/$(LEVEL)_open.v; \
	  fi; \
	  echo "reset-x-top: simulating $$netlist"; \
	  cd $(SCAN_DIR) && $(SCAN_SIM) --top top_reset_x_tb $(CURDIR)/tests/reset/top_reset_x_tb.sv $$netlist \
	    $(addprefix $(CURDIR)/,$(filter-out $<,$(SCAN_NETLISTS)) $(SCAN_MODELS)) $(SCAN_LIBRARY) \
	    2>&1 | tee reset.log | grep -E "reset:|RESET|ERROR"; \
	  status=$${PIPESTATUS[0]}; \
	  echo "reset-x-top: $$(awk "BEGIN { printf \"%.1f\", $$EPOCHREALTIME - $$start }") s, log $(SCAN_DIR)/reset.log"; \
	  test $$status -eq 0 && grep -q "^RESET PASS" reset.log
