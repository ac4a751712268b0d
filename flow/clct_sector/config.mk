# ==============================================================================
# config.mk
# Sector partition settings for OpenROAD-flow-scripts
# ==============================================================================

export DESIGN_NAME     = clct_sector
export DESIGN_NICKNAME = clct_sector
export PLATFORM        = sky130hd

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# SYNTH_NETLIST_FILES and OPENROAD_EXE come from flow.mk.
export SDC_FILE      = $(CLCT_ROOT)/constraints/clct_sector.sdc
export CLCT_SDC      = $(SDC_FILE)
export CLCT_SDC_MODE = flow

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# 2:3 outline on the 0.92 um width and 2.72 um row grids, sized for 50%
# utilization of the final partition (Floorplan, section 2).
export DIE_AREA  = 0 0 556.60 835.04
export CORE_AREA = 4.60 10.88 552.00 829.60

export FOOTPRINT_TCL      = $(CLCT_FLOW_DIR)/clct_sector/floorplan.tcl
export POST_FLOORPLAN_TCL = $(CLCT_FLOW_DIR)/common/scan_swap.tcl
export PDN_TCL            = $(CLCT_FLOW_DIR)/clct_sector/pdn.tcl
export POST_PDN_TCL       = $(CLCT_FLOW_DIR)/clct_sector/strap_blockage.tcl

export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met4
export MIN_CLK_ROUTING_LAYER = met3

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

export CLCT_SCAN_ENABLE     = sec_scan_en
export CLCT_SCAN_SYNC_FIRST = */stage1$$*
export CLCT_SCAN_CHAINS     = {sec_scan_in[0] sec_scan_out[0] clk} \
                              {sec_scan_in[1] sec_scan_out[1] clk} \
                              {sec_scan_in[2] sec_scan_out[2] clk} \
                              {sec_scan_in[3] sec_scan_out[3] clk}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CLCT_FLOW_DIR)/common/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL          = $(CLCT_FLOW_DIR)/clct_sector/place_padding.tcl
export PRE_DETAIL_PLACE_TCL          = $(CLCT_FLOW_DIR)/clct_sector/place_padding.tcl
# The reset synchronizer is fixed beside rst_n and the spare cells are added
# once the cells have their places.
export POST_DETAIL_PLACE_TCL         = $(CLCT_FLOW_DIR)/common/fix_placed.tcl
export POST_GLOBAL_PLACE_TCL         = $(CLCT_FLOW_DIR)/clct_sector/global_place.tcl

# The padding of the crowded units (place_padding.tcl) raises the padded
# cells' share of the core to about 64%, above the default target.
export PLACE_DENSITY          = 0.65
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The tree's own options, the skew bound among them, come from the tool
# settings. Repair waits for the hook, which reads the constraints again so
# that the port budgets follow the built tree.
export PRE_CTS_TCL            = $(CLCT_FLOW_DIR)/clct_sector/place_padding.tcl
export POST_CTS_TCL           = $(CLCT_FLOW_DIR)/common/clock_tree_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Hold is repaired at the fast corner with 0.15 ns in hand, for the
# difference between the flow's parasitics and the extracted ones.
export HOLD_SLACK_MARGIN = 0.15

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL    = $(CLCT_FLOW_DIR)/clct_sector/global_route.tcl
export POST_GLOBAL_ROUTE_TCL   = $(CLCT_FLOW_DIR)/clct_sector/post_global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR     = 1
