# Scan shift and reset of the routed tile in the simulator

SCAN_DIR ?= $(BUILD)/scan
SCAN_CUT ?=
SCAN_SEED ?= 1
SCAN_LAYOUT := $(ORFS_RESULTS)/6_final.odb
SCAN_CELLS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)) \
  $(PLATFORM_DIR)/verilog/stdcell/empty.v

.PHONY: scan-shift reset-x-tile

# Netlist of the final layout, tap cells left out
$(SCAN_DIR)/$(LEVEL).v: $(SCAN_LAYOUT)
	@mkdir -p $(dir $@)
	@LAYOUT_DB=$< LAYOUT_VERILOG=$@ $(call layout_script,scripts/write_verilog.tcl,$(SCAN_DIR)/netlist.log)
	@echo "scan-shift: wrote $@"

# The kit models only the RVT cells, so the LVT ones get renamed copies
$(SCAN_DIR)/cells_lvt.v: $(SCAN_CELLS) scripts/scan_shift.py
	@mkdir -p $(dir $@)
	@python3 scripts/scan_shift.py models $(SCAN_CELLS) --suffix L --out $@

# Trace the chains, then shift a pattern through them; SCAN_CUT=N opens chain N in a copy first
scan-shift: $(SCAN_DIR)/$(LEVEL).v $(SCAN_DIR)/cells_lvt.v
	@test "$(LEVEL)" = rxeq_tile || { echo "scan-shift: the bench drives rxeq_tile only"; exit 1; }
	@python3 scripts/scan_shift.py trace $< --top $(LEVEL) --args $(SCAN_DIR)/chains.f
	@netlist=$(CURDIR)/$<; \
	  if [ -n "$(SCAN_CUT)" ]; then \
	    python3 scripts/scan_shift.py cut $< --top $(LEVEL) --chain $(SCAN_CUT) --out $(SCAN_DIR)/$(LEVEL)_cut.v; \
	    netlist=$(CURDIR)/$(SCAN_DIR)/$(LEVEL)_cut.v; \
	  fi; \
	  echo "scan-shift: simulating $$netlist"; \
	  cd $(SCAN_DIR) && $(SIM_TOOL) sim -nospecify --timescale 1ns/1ps --top scan_shift_tb \
	    $(CURDIR)/tests/scan/scan_shift_tb.sv $$netlist $(addprefix -v ,$(SCAN_CELLS)) -v cells_lvt.v \
	    -f chains.f +seed=$(SCAN_SEED) 2>&1 | tee shift.log | grep -E "^(scan|SCAN)|ERROR"; \
	  test $${PIPESTATUS[0]} -eq 0 && grep -q "^SCAN PASS" shift.log

# Reset of the routed tile from an unknown state, functional inputs at their reset values
reset-x-tile: $(SCAN_DIR)/$(LEVEL).v $(SCAN_DIR)/cells_lvt.v
	@test "$(LEVEL)" = rxeq_tile || { echo "reset-x-tile: the bench drives rxeq_tile only"; exit 1; }
	@echo "reset-x-tile: simulating $<"
	@cd $(SCAN_DIR) && $(SIM_TOOL) sim -nospecify --timescale 1ns/1ps --top tile_reset_x_tb \
	  $(CURDIR)/tests/reset/tile_reset_x_tb.sv $(CURDIR)/$< $(addprefix -v ,$(SCAN_CELLS)) -v cells_lvt.v \
	  2>&1 | tee reset.log | grep -E "reset:|RESET|ERROR"; \
	  test $${PIPESTATUS[0]} -eq 0 && grep -q "^RESET PASS" reset.log
