# Top targets: the tile's views and the floorplan check

ifeq ($(LEVEL),rxeq)

# Views of the routed tile, written at its own level
TILE_BUILD := build/rxeq_tile$(if $(TAPS),_taps$(TAPS))
export TILE_VIEWS := $(CURDIR)/$(TILE_BUILD)/views
export TILE_GDS := $(CURDIR)/$(TILE_BUILD)/final/rxeq_tile.gds
BLOCK_GDS := $(TILE_GDS)
VIEWS := $(TILE_VIEWS)/rxeq_tile.lef $(foreach corner,slow typical fast,$(TILE_VIEWS)/rxeq_tile_$(corner).lib)

.PHONY: tile-views check-floorplan-top
tile-views: $(VIEWS)

# Route the tile and write its views where they are missing
$(VIEWS) &:
	@$(MAKE) --no-print-directory LEVEL=rxeq_tile views

# Utilization, keep-outs, pin sides, macro orientation and layers of the placed top
check-floorplan-top: $(BUILD)/place.def
	@CHECK_DB=$(ORFS_RESULTS)/3_place.odb CHECK_CONFIG=flow/rxeq/config.mk \
	  $(PNR_TOOL) -no_init -exit scripts/check_floorplan_top.tcl 2>&1 | grep -E "^check" ; \
	  test $${PIPESTATUS[0]} -eq 0

endif
