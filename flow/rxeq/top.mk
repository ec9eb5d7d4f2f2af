# Top targets: the tile's views and GDS, and the floorplan check

ifeq ($(LEVEL),rxeq)

# Views of the routed tile, written at its own level
TILE_BUILD := build/rxeq_tile$(if $(TAPS),_taps$(TAPS))
export TILE_VIEWS := $(CURDIR)/$(TILE_BUILD)/views
VIEWS := $(TILE_VIEWS)/rxeq_tile.lef $(foreach corner,slow typical fast,$(TILE_VIEWS)/rxeq_tile_$(corner).lib)

.PHONY: tile-views check-floorplan-top
tile-views: $(VIEWS)

# Route the tile and write its views where they are missing
$(VIEWS) &:
	@$(MAKE) --no-print-directory LEVEL=rxeq_tile views

# Tile's GDS as the top's merge reads it. The merge adds a cell's shapes to the top's cell of the same name,
# so the copy leaves the library cells empty for the platform's GDS to fill and renames the tile's vias.
TILE_OWN_GDS := $(TILE_BUILD)/final/rxeq_tile.gds
TILE_MERGE_GDS := $(BUILD)/merge/rxeq_tile.gds
CELL_GDS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)
BLOCK_GDS := $(TILE_MERGE_GDS)

# The layout settings hand TILE_GDS to the merge. Pointing it at the copy here keeps them, and so every
# stage's stamp, unchanged.
export TILE_GDS := $(CURDIR)/$(TILE_MERGE_GDS)

$(BUILD)/merge.sha: FORCE
	$(call stamp,$(TILE_OWN_GDS) $(CELL_GDS) scripts/block_merge_gds.py)

$(TILE_MERGE_GDS): $(BUILD)/merge.sha
	@mkdir -p $(dir $@)
	@python3 scripts/block_merge_gds.py $(TILE_OWN_GDS) --top rxeq_tile --library $(CELL_GDS) -o $@

# Utilization, keep-outs, pin sides, macro orientation and layers of the placed top
check-floorplan-top: $(BUILD)/place.def
	@CHECK_DB=$(ORFS_RESULTS)/3_place.odb CHECK_CONFIG=flow/rxeq/config.mk \
	  $(PNR_TOOL) -no_init -exit scripts/check_floorplan_top.tcl 2>&1 | grep -E "^check" ; \
	  test $${PIPESTATUS[0]} -eq 0

endif
