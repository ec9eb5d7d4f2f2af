# Receive equalizer top, layout settings

export DESIGN_NAME = rxeq
export PLATFORM = asap7
export SDC_FILE = $(DESIGN_DIR)/../../constraints/rxeq_func.sdc

# Libraries, LVT first for the flops and the clock tree
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast

# Tile abstract, written from the tile's floorplan and placement
export TILE_VIEWS ?= $(WORK_HOME)/../tile
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_VIEWS)/rxeq_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_VIEWS)/rxeq_tile_fast.lib
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(TILE_VIEWS)/rxeq_tile_slow.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(TILE_VIEWS)/rxeq_tile.lef
export GDS_ALLOW_EMPTY = fake.*

# Floorplan, the top's own cells and SRAMs over the core less the tiles
export TOP_UTILIZATION = 0.53
export TOP_GROWTH = 15
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/outline.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(DESIGN_DIR)/pins.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Cut rows a channel wide around each macro, so that the channels and the east strip get none.
export MACRO_ROWS_HALO_X = 1.512
export MACRO_ROWS_HALO_Y = 0.27

# Scan, three clk chains and one hclk chain of the top's own flops
export SCAN_CHAINS = clk:scan_in[4]:scan_out[4] clk:scan_in[5]:scan_out[5] clk:scan_in[6]:scan_out[6] \
  hclk:scan_in[7]:scan_out[7]
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/../common/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/../common/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/release_regions.tcl

# Placement
export PLACE_DENSITY = 0.75
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
export PRE_DETAIL_PLACE_TCL = $(DESIGN_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_DIR)/../common/report_place.tcl
export TNS_END_PERCENT = 100
