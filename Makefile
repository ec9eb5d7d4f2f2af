# Receive equalizer build

SHELL := /bin/bash

LEVEL ?= rxeq_tile
TAPS ?=
THREADS ?= 4

BUILD := build/$(LEVEL)$(if $(TAPS),_taps$(TAPS))
SDC := constraints/$(LEVEL)_func.sdc
SIGNOFF_DIR := /opt/signoff
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
VT_LIST := LVT RVT

# Macros and hardened blocks of each level
MACROS_rxeq := fakeregfile_64x64 fakeram_256x64
BLOCKS_rxeq := rxeq_tile
MACROS := $(MACROS_$(LEVEL))
BLOCKS := $(BLOCKS_$(LEVEL))

# Cells that synthesis and layout leave alone: no scan twin, latches, and the platform's own list
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

# The top's repair may size its scan flops. An SDFHx1 drives the broadcast and gather buses across the tiles
# with edges of over 500 ps at SS.
LAYOUT_DONT_USE_rxeq := $(patsubst SDF*,SDFL*,$(DONT_USE))
LAYOUT_DONT_USE := $(or $(LAYOUT_DONT_USE_$(LEVEL)),$(DONT_USE))

# Sources in the order every tool reads them, the package copied for another TAPS
PACKAGE := $(if $(TAPS),$(BUILD)/rtl/rxeq_pkg.sv,rtl/rxeq_pkg.sv)
RTL := $(PACKAGE) $(filter-out rtl/rxeq_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard rtl/models/*.sv))

include tools/tools.mk

ORFS_RESULTS := $(BUILD)/orfs/results/asap7/$(LEVEL)/base
ORFS_LOGS := $(BUILD)/orfs/logs/asap7/$(LEVEL)/base
ORFS_REPORTS := $(BUILD)/orfs/reports/asap7/$(LEVEL)/base
NETLIST := $(BUILD)/synth/$(LEVEL).v
# Layout scripts of every stage up to routing; the routed layout's repairs and swaps count from the stage that runs them
LAYOUT := flow/$(LEVEL)/config.mk $(filter-out %/eco.tcl %/vt_recovery.tcl,$(wildcard flow/$(LEVEL)/*.tcl) $(wildcard flow/common/*.tcl)) $(SDC)

.PHONY: all synth floorplan gplace place image image-final counts cell-kinds cell-candidates check-floorplan check-layout ci-flow equiv lint bench ci clean FORCE
all: place counts

# Views of the hardened blocks, set by the level that places them
VIEWS :=
include flow/rxeq/top.mk
include tools/bench.mk
include tools/scan.mk

# Rewrite a stamp only when the hashes of its inputs or settings change, so that a stage reruns on content alone
define stamp
	@mkdir -p $(dir $@)
	@{ echo "$(2)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

# Package for another TAPS
$(BUILD)/rtl/rxeq_pkg.sv: rtl/rxeq_pkg.sv
	@mkdir -p $(dir $@)
	@sed 's/localparam int TAPS = [0-9]*;/localparam int TAPS = $(TAPS);/' $< > $@
	@grep -q "TAPS = $(TAPS);" $@ || { echo "taps: no TAPS line in $<"; exit 1; }

# Synthesis
$(BUILD)/synth.sha: FORCE $(PACKAGE)
	$(call stamp,$(RTL) $(SDC) tools/synth.tcl tools/tools.mk,$(LEVEL) $(TAPS) $(VT_LIST) $(DONT_USE) $(MACROS) $(BLOCKS))

$(NETLIST): $(BUILD)/synth.sha
	$(call synthesize,$(BUILD)/synth)
	@python3 scripts/cell_counts.py $@ --top $(LEVEL) --exclude-module rxeq_sync \
	  --exclude-list $(BUILD)/synth/scan_exclude.txt > /dev/null

synth: $(NETLIST)

# Floorplan: outline, pins, scan flops, taps and power grid
$(BUILD)/floorplan.sha: FORCE $(NETLIST) $(VIEWS)
	$(call stamp,$(NETLIST) $(BUILD)/synth/scan_exclude.txt $(VIEWS) $(LAYOUT),$(LAYOUT_DONT_USE))

$(BUILD)/floorplan.def: $(BUILD)/floorplan.sha
	@echo "floorplan: $(LEVEL)"
	@rm -rf $(BUILD)/orfs && mkdir -p $(ORFS_RESULTS) $(BUILD)/logs
	@cp $(NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	@echo "source $(CURDIR)/$(SDC)" > $(ORFS_RESULTS)/1_2_yosys.sdc
	@$(ORFS) do-1_synth do-floorplan > $(BUILD)/logs/floorplan.log 2>&1 || { tail -30 $(BUILD)/logs/floorplan.log; exit 1; }
	@grep -hE "^(floorplan|pins|scan):" $(ORFS_LOGS)/2_*.log || true
	@LAYOUT_DB=$(ORFS_RESULTS)/2_floorplan.odb LAYOUT_DEF=$@ $(call layout_script,scripts/write_def.tcl,$(BUILD)/logs/floorplan_def.log)

floorplan: $(BUILD)/floorplan.def

# Global placement, with the chains stitched after a first rough pass
$(BUILD)/gplace.sha: FORCE $(BUILD)/floorplan.def
	$(call stamp,$(BUILD)/floorplan.def $(LAYOUT))

$(BUILD)/gplace.def: $(BUILD)/gplace.sha
	@echo "gplace: $(LEVEL)"
	@$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp > $(BUILD)/logs/gplace.log 2>&1 || { tail -30 $(BUILD)/logs/gplace.log; exit 1; }
	@grep -hE "^scan:" $(ORFS_LOGS)/3_*.log || true
	@LAYOUT_DB=$(ORFS_RESULTS)/3_3_place_gp.odb LAYOUT_DEF=$@ $(call layout_script,scripts/write_def.tcl,$(BUILD)/logs/gplace_def.log)

gplace: $(BUILD)/gplace.def

# Repair and detailed placement
$(BUILD)/place.sha: FORCE $(BUILD)/gplace.def
	$(call stamp,$(BUILD)/gplace.def $(LAYOUT))

$(BUILD)/place.def: $(BUILD)/place.sha
	@echo "place: $(LEVEL)"
	@$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc > $(BUILD)/logs/place.log 2>&1 || { tail -30 $(BUILD)/logs/place.log; exit 1; }
	@LAYOUT_DB=$(ORFS_RESULTS)/3_place.odb LAYOUT_DEF=$@ $(call layout_script,scripts/write_def.tcl,$(BUILD)/logs/place_def.log)
	@mkdir -p $(BUILD)/reports && cp $(ORFS_REPORTS)/place_timing.rpt $(BUILD)/reports/
	@grep -E "^(wns|tns|utilization)" $(BUILD)/reports/place_timing.rpt | sed 's/^/place: /'

place: $(BUILD)/place.def

# Pictures of the placement and of the final layout, drawn by OpenROAD from their DEF
IMAGE_LEFS = $(foreach vt,$(VT_LIST),$(LEF_DIR)/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef) $(filter %.lef,$(VIEWS))
define layout_image
	@QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_DEF=$< IMAGE_PNG=$@ \
	  openroad -no_init -exit scripts/layout_image.tcl > $(BUILD)/logs/image.log 2>&1 || { tail -20 $(BUILD)/logs/image.log; exit 1; }
	@echo "image: $@"
endef

$(BUILD)/place.png: $(BUILD)/place.def
	$(layout_image)

$(BUILD)/final.png: $(BUILD)/final/$(LEVEL).def
	$(layout_image)

image: $(BUILD)/place.png
image-final: $(BUILD)/final.png

# Cell counts by unit, from the netlist and from the latest placement
counts: $(NETLIST)
	@python3 scripts/cell_counts.py $(NETLIST) --top $(LEVEL) \
	  --title "$(LEVEL), TAPS $(or $(TAPS),$(shell sed -n 's/.*TAPS = \([0-9]*\);.*/\1/p' rtl/rxeq_pkg.sv))" \
	  $(foreach vt,$(VT_LIST),--lef $(LEF_DIR)/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef) \
	  $(foreach macro,$(MACROS),--lef $(LEF_DIR)/$(macro).lef) \
	  $(foreach block,$(BLOCKS),--block $(block)=build/$(block)$(if $(TAPS),_taps$(TAPS))/synth/$(block).v \
	    --block-def $(block)=build/$(block)$(if $(TAPS),_taps$(TAPS))/place.def) \
	  $(if $(wildcard $(BUILD)/place.def),--def $(BUILD)/place.def) | tee $(BUILD)/counts.txt

# Cells by kind and origin at synthesis, floorplan, placement, clock tree and final layout of both levels,
# from the build tree KINDS_FROM
KINDS_FROM ?= build
KINDS_OUT ?= $(KINDS_FROM)/cell_kinds.txt
KINDS_STAGES := floorplan=floorplan.def place=place.def cts=cts.def
KINDS_LEFS := $(foreach vt,$(VT_LIST),--lef $(LEF_DIR)/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef) \
  $(foreach macro,$(MACROS_rxeq),--lef $(LEF_DIR)/$(macro).lef) --lef $(KINDS_FROM)/rxeq_tile/views/rxeq_tile.lef
kinds_of = python3 scripts/cell_kinds.py --level $(1) $(KINDS_LEFS) $(foreach block,$(BLOCKS_$(1)),--block $(block)) \
  --since $(KINDS_FROM)/$(1)/synth/$(1).v --stage synthesis=$(KINDS_FROM)/$(1)/synth/$(1).v \
  $(foreach stage,$(KINDS_STAGES),--stage $(subst =,=$(KINDS_FROM)/$(1)/,$(stage))) \
  --stage final=$(KINDS_FROM)/$(1)/final/$(1).def --title "$(1)"

cell-kinds:
	@{ echo "Generated by make cell-kinds KINDS_FROM=$(KINDS_FROM), do not edit"; echo; \
	  $(call kinds_of,rxeq_tile) && echo && echo && $(call kinds_of,rxeq); } > $(KINDS_OUT).new
	@mv $(KINDS_OUT).new $(KINDS_OUT)
	@echo "cell-kinds: $(KINDS_OUT)"

# Cells of the top's final layout that no timing need may hold, with their slacks from one timing session
CANDIDATES_OUT ?= $(KINDS_FROM)/candidates
CANDIDATES_RESULTS = $(KINDS_FROM)/rxeq/orfs/results/asap7/rxeq/base
candidates = python3 scripts/cell_candidates.py $(KINDS_FROM)/rxeq/final/rxeq.def $(KINDS_LEFS)

cell-candidates:
	@mkdir -p $(CANDIDATES_OUT)
	@$(candidates) --names $(CANDIDATES_OUT)/names.txt
	@echo "cell-candidates: timing $$(wc -l < $(CANDIDATES_OUT)/names.txt) cells"
	@PLATFORM_DIR=$(PLATFORM_DIR) SLACK_DB=$(CANDIDATES_RESULTS)/6_final.odb SLACK_SPEF=$(CANDIDATES_RESULTS)/6_final.spef \
	  SLACK_SDC=constraints/rxeq_func.sdc SLACK_BLOCK_LIBS=$(KINDS_FROM)/rxeq_tile/views/rxeq_tile_@.lib SLACK_NAMES=$(CANDIDATES_OUT)/names.txt \
	  SLACK_OUT=$(CANDIDATES_OUT)/slacks.tsv $(call layout_script,scripts/cell_slack.tcl,$(CANDIDATES_OUT)/slack.log)
	@grep "^cell_slack: .* timed" $(CANDIDATES_OUT)/slack.log
	@set -o pipefail; $(candidates) --slacks $(CANDIDATES_OUT)/slacks.tsv | tee $(CANDIDATES_OUT)/candidates.txt

# Floorplan and scan targets held against the placed tile, or its global placement with CHECK_AT=gplace
CHECK_AT ?= place
CHECK_DB_place := $(ORFS_RESULTS)/3_place.odb
CHECK_DB_gplace := $(ORFS_RESULTS)/3_3_place_gp.odb
check-floorplan: $(BUILD)/$(CHECK_AT).def
	@CHECK_DB=$(CHECK_DB_$(CHECK_AT)) CHECK_CONFIG=flow/$(LEVEL)/config.mk \
	  $(PNR_TOOL) -no_init -exit scripts/check_floorplan.tcl 2>&1 | grep -E "^(check|FAIL|ok)" ; \
	  test $${PIPESTATUS[0]} -eq 0

# Constraints and layout checked at global placement
check-layout: $(BUILD)/gplace.def
	@CHECK_DB=$(ORFS_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(SDC) CHECK_LIBS="$(SYNTH_LIBS)" \
	  $(PNR_TOOL) -no_init -exit scripts/check_layout.tcl > $(BUILD)/logs/check_layout.log 2>&1 ; \
	  status=$$?; grep -E "^check" $(BUILD)/logs/check_layout.log; exit $$status

# Placed netlist against the RTL
$(BUILD)/gplace.v: $(BUILD)/gplace.def
	@LAYOUT_DB=$(ORFS_RESULTS)/3_3_place_gp.odb LAYOUT_VERILOG=$@ $(call layout_script,scripts/write_verilog.tcl,$(BUILD)/logs/gplace_verilog.log)

equiv: $(BUILD)/gplace.v
	$(call equivalence,$(BUILD)/gplace.v,$(BUILD)/equiv)

# CI: the tile through global placement, its checks and its equivalence
ci-flow:
	@$(MAKE) --no-print-directory LEVEL=rxeq_tile check-layout equiv

# RTL at every TAPS value, with the kit's model of the clock gate cell
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
lint:
	@for taps in 2 3 4; do \
	  echo "lint: TAPS $$taps"; \
	  $(MAKE) --no-print-directory TAPS=$$taps LEVEL=rxeq build/rxeq_taps$$taps/rtl/rxeq_pkg.sv > /dev/null; \
	  verilator --lint-only -Wall -Wno-fatal --top-module rxeq -Irtl build/rxeq_taps$$taps/rtl/rxeq_pkg.sv \
	    $(filter-out rtl/rxeq_pkg.sv,$(RTL)) $(CELL_MODELS) > build/lint_taps$$taps.log 2>&1 \
	    || { grep -A3 "%Error" build/lint_taps$$taps.log | head -40; exit 1; }; \
	done

# Testbench in the simulator that sign-off uses. Compile its C++ without optimization: the largest
# generated file takes six minutes at the default level and fifteen seconds at -O0, and the run is short.
BENCH := $(wildcard tb/rxeq_model.sv tb/rxeq_tb.sv)
bench:
	@test -n "$(BENCH)" || { echo "bench: no testbench yet"; exit 0; }; \
	  echo "bench: building"; \
	  verilator --binary --timing -Wno-fatal -CFLAGS -O0 -j $(THREADS) --top-module rxeq_tb -Irtl -Itb \
	    --Mdir build/bench $(RTL) $(CELL_MODELS) $(BENCH) > build/bench_build.log 2>&1 \
	    || { grep -A3 "%Error" build/bench_build.log | head -40; exit 1; }; \
	  echo "bench: running"; \
	  build/bench/Vrxeq_tb

# CI: sign-off of the RTL and bench, the tile through global placement, early sign-off of both levels, lint
ci:
	@scripts/ci.sh

clean:
	rm -rf $(BUILD)

# Tile back end
-include flow/backend.mk

# Checks of the project's own, beside sign-off
-include flow/checks.mk
include flow/handoff.mk
-include flow/signoff.mk
