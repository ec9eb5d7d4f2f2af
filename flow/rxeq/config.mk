# Receive equalizer top, layout settings

export DESIGN_NAME = rxeq
export PLATFORM = asap7
export SDC_FILE = $(DESIGN_DIR)/../../constraints/rxeq_func.sdc

# Libraries, LVT first for the flops and the clock tree
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast

# Views of the routed tile
export TILE_VIEWS ?= $(DESIGN_DIR)/../../build/rxeq_tile/views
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

# Outline frozen at RTL freeze, from the first synthesis: a die of 564.408 x 110.430 um
export TOP_CORE_WIDTH = 563.328
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/pre_floorplan.tcl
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
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/post_gplace.tcl

# Placement
export PLACE_DENSITY = 0.75
export GPL_TIMING_DRIVEN = 1
export FASTROUTE_TCL = $(DESIGN_DIR)/fastroute.tcl
export LAYER_PARASITICS_FILE = $(DESIGN_DIR)/wire_rc.tcl

# Keep none of the buffers that timing-driven placement inserts. Most of them cut the long buses in the
# north band, where every repeater pulls its wire up from the M6 over the tiles and back.
export GPL_KEEP_OVERFLOW = 0

# Wrap lanes repeated along the south band
export WRAP_BUFFER = BUFx12f_ASAP7_75t_L
export WRAP_SPACING = 80
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
export PRE_DETAIL_PLACE_TCL = $(DESIGN_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_DIR)/../common/report_place.tcl
export TNS_END_PERCENT = 100

# Clock tree: the tree builder for the registers, a repeated trunk of its own to the tile pins, balanced to
# the tiles' insertion of 164 ps at SS, as their routed views give it. The trunk's repeaters and the delay
# cells that balance the groups are one cell, so that every branch scales alike between corners.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 24
export PRE_CTS_TCL = $(DESIGN_DIR)/pre_cts.tcl
export TRUNK_BUFFER = BUFx12f_ASAP7_75t_L
export TRUNK_DELAY = BUFx12f_ASAP7_75t_L
export TRUNK_PITCH = 80
export TILE_INSERTION = 164
export TRUNK_TOLERANCE = 12

# Repair once the tree is built, against budgets from its mean arrival
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(DESIGN_DIR)/post_cts.tcl
export SETUP_SLACK_MARGIN = 20

# Repair only the ends that miss hold. The router's repair pads every end under its margin, 3,600 buffers
# at global route for five ends that missed by 6 ps.
export HOLD_SLACK_MARGIN = -1

# Global route, then repair on its parasitics. A few tracks of overflow, where the band meets the tiles'
# pins over tiles 0 and 1, are left to the detailed router.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/post_grt.tcl

# Detailed route, once more for the nets left with violations
export POST_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/post_drt.tcl

# Fill every row with plain fillers. Decap cells placed after routing can break spacing to the wires.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R

# Extract the routed layout with OpenROAD, as sign-off does, for the repairs on it and the final timing
export EXTRACT_SCRIPT = $(DESIGN_DIR)/../../scripts/extract_like_signoff.tcl

# Final timing on the extracted parasitics, and the tile's layout merged into the GDS
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/pre_final.tcl
export POST_FINAL_REPORT_TCL = $(DESIGN_DIR)/final.tcl
export ADDITIONAL_GDS = $(TILE_GDS)
