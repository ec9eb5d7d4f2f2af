# Back-end stages

.PHONY: cts grt route eco vt fill final views power-sources

# Clock tree, and the repair behind it
$(BUILD)/cts.sha: FORCE $(BUILD)/place.def
	$(call stamp,$(BUILD)/place.def $(LAYOUT))

$(BUILD)/cts.def: $(BUILD)/cts.sha
	@echo "cts: $(LEVEL)"
	@$(ORFS) do-4_1_cts do-4_cts > $(BUILD)/logs/cts.log 2>&1 || { tail -30 $(BUILD)/logs/cts.log; exit 1; }
	@grep -hE "^cts:" $(ORFS_LOGS)/4_1_cts.log || true
	@LAYOUT_DB=$(ORFS_RESULTS)/4_cts.odb LAYOUT_DEF=$@ $(call layout_script,scripts/write_def.tcl,$(BUILD)/logs/cts_def.log)

cts: $(BUILD)/cts.def

# Global route, with repair on its parasitics
$(BUILD)/grt.sha: FORCE $(BUILD)/cts.def
	$(call stamp,$(BUILD)/cts.def $(LAYOUT))

$(BUILD)/grt.def: $(BUILD)/grt.sha
	@echo "grt: $(LEVEL)"
	@$(ORFS) do-5_1_grt > $(BUILD)/logs/grt.log 2>&1 || { tail -30 $(BUILD)/logs/grt.log; exit 1; }
	@grep -hE "^grt:" $(ORFS_LOGS)/5_1_grt.log || true
	@awk '/GRT-0096/ { report = 1 } report && /^Total/ { print "grt: overflow " $$NF " tracks, usage " $$4; report = 0 }' $(ORFS_LOGS)/5_1_grt.log
	@LAYOUT_DB=$(ORFS_RESULTS)/5_1_grt.odb LAYOUT_DEF=$@ $(call layout_script,scripts/write_def.tcl,$(BUILD)/logs/grt_def.log)

grt: $(BUILD)/grt.def

# Detailed route
$(BUILD)/route.sha: FORCE $(BUILD)/grt.def
	$(call stamp,$(BUILD)/grt.def $(LAYOUT))

$(BUILD)/route.def: $(BUILD)/route.sha
	@echo "route: $(LEVEL)"
	@$(ORFS) do-5_2_route > $(BUILD)/logs/route.log 2>&1 || { tail -30 $(BUILD)/logs/route.log; exit 1; }
	@grep -hE "DRT-0199|^route:" $(ORFS_LOGS)/5_2_route.log | tail -3 | sed 's/^/route: /'
	@cp $(ORFS_RESULTS)/5_2_route.odb $(ORFS_RESULTS)/5_2_route_drt.odb
	@LAYOUT_DB=$(ORFS_RESULTS)/5_2_route.odb LAYOUT_DEF=$@ $(call layout_script,scripts/write_def.tcl,$(BUILD)/logs/route_def.log)

route: $(BUILD)/route.def

# Last repairs on the routed layout, at a level that has a script for them
ECO_TCL := $(wildcard flow/$(LEVEL)/eco.tcl)
ROUTED_DEF := $(if $(ECO_TCL),$(BUILD)/eco.def,$(BUILD)/route.def)

$(BUILD)/eco.sha: FORCE $(BUILD)/route.def
	$(call stamp,$(BUILD)/route.def $(LAYOUT) $(ECO_TCL))

# Round 0 and up to four repair rounds, each in a session of its own, until one writes that it is the last
ECO_ROUNDS := 0 1 2 3 4

$(BUILD)/eco.def: $(BUILD)/eco.sha
	@echo "eco: $(LEVEL)"
	@rm -f $(ORFS_RESULTS)/5_4_eco.done
	@for round in $(ECO_ROUNDS); do \
	  ECO_ROUND=$$round $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(ECO_TCL) RUN_LOG_NAME_STEM=5_4_eco_$$round \
	    > $(BUILD)/logs/eco_$$round.log 2>&1 || { tail -30 $(BUILD)/logs/eco_$$round.log; exit 1; }; \
	  grep -hE "^(eco|routed|route):" $(BUILD)/logs/eco_$$round.log; \
	  if [ -e $(ORFS_RESULTS)/5_4_eco.done ]; then break; fi; \
	done
	@test -e $(ORFS_RESULTS)/5_4_eco.done || { echo "eco: no round wrote the stage's result"; exit 1; }
	@cp $(ORFS_RESULTS)/5_2_route.odb $(ORFS_RESULTS)/5_4_eco.odb
	@LAYOUT_DB=$(ORFS_RESULTS)/5_2_route.odb LAYOUT_DEF=$@ $(call layout_script,scripts/write_def.tcl,$(BUILD)/logs/eco_def.log)

eco: $(BUILD)/eco.def

# Threshold voltage of each cell by its slack, on a copy of the routed stage's database so that the stage can
# run again. The swaps keep every footprint, so no net is routed again.
VT_TCL := flow/common/vt_recovery.tcl
VT_INPUT := $(if $(ECO_TCL),5_4_eco.odb,5_2_route_drt.odb)

$(BUILD)/vt.sha: FORCE $(ROUTED_DEF)
	$(call stamp,$(ROUTED_DEF) $(LAYOUT) $(ECO_TCL) $(VT_TCL))

$(BUILD)/vt.def: $(BUILD)/vt.sha
	@echo "vt: $(LEVEL)"
	@rm -f $(ORFS_RESULTS)/5_5_vt.odb
	@set -o pipefail; VT_INPUT=$(VT_INPUT) $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(VT_TCL) RUN_LOG_NAME_STEM=5_5_vt 2>&1 \
	  | tee $(BUILD)/logs/vt.log | grep --line-buffered -E "^vt:" || { tail -30 $(BUILD)/logs/vt.log; exit 1; }
	@test -e $(ORFS_RESULTS)/5_5_vt.odb || { tail -30 $(BUILD)/logs/vt.log; echo "vt: the stage wrote no database"; exit 1; }
	@LAYOUT_DB=$(ORFS_RESULTS)/5_2_route.odb LAYOUT_DEF=$@ $(call layout_script,scripts/write_def.tcl,$(BUILD)/logs/vt_def.log)

vt: $(BUILD)/vt.def

# Fill
$(BUILD)/fill.sha: FORCE $(BUILD)/vt.def
	$(call stamp,$(BUILD)/vt.def $(LAYOUT) $(ECO_TCL) $(VT_TCL))

$(BUILD)/fill.def: $(BUILD)/fill.sha
	@echo "fill: $(LEVEL)"
	@$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc > $(BUILD)/logs/fill.log 2>&1 || { tail -30 $(BUILD)/logs/fill.log; exit 1; }
	@LAYOUT_DB=$(ORFS_RESULTS)/5_route.odb LAYOUT_DEF=$@ $(call layout_script,scripts/write_def.tcl,$(BUILD)/logs/fill_def.log)

fill: $(BUILD)/fill.def

# Final layout: extraction, timing at both corners and the GDS, with the hardened blocks' GDS merged. The GDS
# is streamed from the DEF once any routing statement that the router wrote twice in a net is dropped.
$(BUILD)/final.sha: FORCE $(BUILD)/fill.def $(BLOCK_GDS)
	$(call stamp,$(BUILD)/fill.def $(LAYOUT) $(BLOCK_GDS) scripts/def_single_shapes.py)

$(BUILD)/final/$(LEVEL).def: $(BUILD)/final.sha
	@echo "final: $(LEVEL)"
	@mkdir -p $(dir $@)
	@$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report > $(BUILD)/logs/final.log 2>&1 || { tail -30 $(BUILD)/logs/final.log; exit 1; }
	@grep -hE "^final:" $(ORFS_LOGS)/6_report.log || true
	@python3 scripts/def_single_shapes.py $(ORFS_RESULTS)/6_final.def | sed 's/^single_shapes: /final: /'; test $${PIPESTATUS[0]} -eq 0
	@$(ORFS) do-gds > $(BUILD)/logs/gds.log 2>&1 || { tail -30 $(BUILD)/logs/gds.log; exit 1; }
	@cp $(ORFS_RESULTS)/6_final.gds $(BUILD)/final/$(LEVEL).gds
	@cp $(ORFS_RESULTS)/6_final.def $@
	@echo "final: wrote $@ and $(BUILD)/final/$(LEVEL).gds"

final: $(BUILD)/final/$(LEVEL).def

# Views of the routed block: abstract, and timing at one corner a session
BLOCK_VIEWS := $(BUILD)/views
BLOCK_CORNER_slow := SS
BLOCK_CORNER_typical := TT
BLOCK_CORNER_fast := FF
BLOCK_VIEW_SETUP = TECH_LEF=$(LEF_DIR)/asap7_tech_1x_201209.lef DESIGN=$(LEVEL) VIEW_DEF=$(BUILD)/final/$(LEVEL).def \
  CELL_LEFS="$(foreach vt,$(VT_LIST),$(LEF_DIR)/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)"

$(BLOCK_VIEWS)/$(LEVEL).lef: $(BUILD)/final/$(LEVEL).def scripts/block_views.tcl
	@mkdir -p $(dir $@)
	@$(BLOCK_VIEW_SETUP) VIEW=lef VIEW_OUT=$@ $(call layout_script,scripts/block_views.tcl,$(BUILD)/logs/views_lef.log)
	@grep -h "^views:" $(BUILD)/logs/views_lef.log

$(BLOCK_VIEWS)/$(LEVEL)_%.lib: $(BUILD)/final/$(LEVEL).def scripts/block_views.tcl $(SDC)
	@mkdir -p $(dir $@)
	@$(BLOCK_VIEW_SETUP) VIEW=$* VIEW_OUT=$@ VIEW_SDC=$(SDC) VIEW_SPEF=$(ORFS_RESULTS)/6_final.spef \
	  VIEW_LIBS="$(foreach vt,$(VT_LIST),$(filter-out %250407.lib.gz,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_$(BLOCK_CORNER_$*)_nldm_2*.lib*)))" \
	  $(call layout_script,scripts/block_views.tcl,$(BUILD)/logs/views_$*.log)
	@grep -h "^views:" $(BUILD)/logs/views_$*.log

views: $(BLOCK_VIEWS)/$(LEVEL).lef $(foreach corner,slow typical fast,$(BLOCK_VIEWS)/$(LEVEL)_$(corner).lib)

# IR feed points of the tile, where the top's M6 straps cross its M5 straps
signoff/rxeq_tile_power.toml: build/rxeq_tile/final/rxeq_tile.def scripts/tile_power_sources.py flow/rxeq/pdn.tcl
	@python3 scripts/tile_power_sources.py $< --grid flow/rxeq/pdn.tcl -o $@

power-sources: signoff/rxeq_tile_power.toml
