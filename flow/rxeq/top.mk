# Top targets: the tile's views and the floorplan check

ifeq ($(LEVEL),rxeq)

TILE_BUILD := build/rxeq_tile$(if $(TAPS),_taps$(TAPS))
TILE_VIEWS := $(BUILD)/tile
TILE_CORNER_slow := SS
TILE_CORNER_typical := TT
TILE_CORNER_fast := FF
TILE_ABSTRACT = TECH_LEF=$(LEF_DIR)/asap7_tech_1x_201209.lef PLATFORM_DIR=$(PLATFORM_DIR) \
  SC_LEF="$(foreach vt,$(VT_LIST),$(LEF_DIR)/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)"
VIEWS := $(TILE_VIEWS)/rxeq_tile.lef $(foreach corner,slow typical fast,$(TILE_VIEWS)/rxeq_tile_$(corner).lib)

.PHONY: tile-views check-floorplan-top
tile-views: $(VIEWS)

# Place the tile at its own level, which reruns only the stages whose inputs changed
$(TILE_BUILD)/place.def: FORCE
	@$(MAKE) --no-print-directory LEVEL=rxeq_tile place

$(TILE_BUILD)/floorplan.def: $(TILE_BUILD)/place.def
	@:

# Outline, pins and blockages from the tile's floorplan
$(TILE_VIEWS)/rxeq_tile.lef: $(TILE_BUILD)/floorplan.def flow/rxeq/tile_abstract.tcl
	@mkdir -p $(dir $@) $(BUILD)/logs
	@echo "tile-views: $@ from $<"
	@$(TILE_ABSTRACT) ABSTRACT_VIEW=lef TILE_DEF=$< ABSTRACT_OUT=$@ \
	  $(call layout_script,flow/rxeq/tile_abstract.tcl,$(BUILD)/logs/tile_lef.log)

# Timing at one corner a session, from the placed tile
$(TILE_VIEWS)/rxeq_tile_%.lib: $(TILE_BUILD)/place.def flow/rxeq/tile_abstract.tcl constraints/rxeq_tile_func.sdc
	@mkdir -p $(dir $@) $(BUILD)/logs
	@echo "tile-views: $@ from $<"
	@$(TILE_ABSTRACT) ABSTRACT_VIEW=$* TILE_DEF=$< TILE_SDC=constraints/rxeq_tile_func.sdc ABSTRACT_OUT=$@ \
	  LIB_FILES="$(foreach vt,$(VT_LIST),$(filter-out %250407.lib.gz,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_$(TILE_CORNER_$*)_nldm_2*.lib*)))" \
	  $(call layout_script,flow/rxeq/tile_abstract.tcl,$(BUILD)/logs/tile_$*.log)

# Utilization, keep-outs, pin sides, macro orientation and layers of the placed top
check-floorplan-top: $(BUILD)/place.def
	@CHECK_DB=$(ORFS_RESULTS)/3_place.odb CHECK_CONFIG=flow/rxeq/config.mk \
	  $(PNR_TOOL) -no_init -exit scripts/check_floorplan_top.tcl 2>&1 | grep -E "^check" ; \
	  test $${PIPESTATUS[0]} -eq 0

endif
