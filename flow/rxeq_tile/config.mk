# Tile layout settings

export DESIGN_NAME = rxeq_tile
export PLATFORM = asap7
export SDC_FILE = $(DESIGN_DIR)/../../constraints/rxeq_tile_func.sdc

# Libraries, LVT first for the flops and the clock tree
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Floorplan, sized from the netlist until TILE_CORE (width and height in um) freezes it
export TILE_UTILIZATION = 58
export TILE_ASPECT = 1.75
export TILE_GROWTH = 3
export TILE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(DESIGN_DIR)/pins.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Scan, four chains from the west edge to the east edge
export SCAN_CHAINS = clk:scan_in[0]:scan_out[0] clk:scan_in[1]:scan_out[1] clk:scan_in[2]:scan_out[2] clk:scan_in[3]:scan_out[3]
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/../common/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/../common/scan_stitch.tcl

# Placement
export PLACE_DENSITY = 0.66
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
export POST_DETAIL_PLACE_TCL = $(DESIGN_DIR)/../common/report_place.tcl

# Clock tree from the pin in the middle of the north edge, built of strong buffers
export LAYER_PARASITICS_FILE = $(DESIGN_DIR)/wire_rc.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L

# Repair once the tree is built, against budgets from its mean arrival
export SKIP_CTS_REPAIR_TIMING = 1
export TILE_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(DESIGN_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# Timing report at global route
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/post_grt.tcl

# Fill every row with plain fillers. Decap cells placed after routing can break spacing to the wires.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R

# Final timing, each corner on the extracted parasitics
export POST_FINAL_REPORT_TCL = $(DESIGN_DIR)/final.tcl
