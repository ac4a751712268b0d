# ==============================================================================
# config.mk
# Top-level settings for OpenROAD-flow-scripts
# ==============================================================================

export DESIGN_NAME     = clct
export DESIGN_NICKNAME = clct
export PLATFORM        = sky130hd

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# SYNTH_NETLIST_FILES, OPENROAD_EXE, SRAM_LIB, SRAM_LEF, SRAM_GDS,
# PARTITION_VIEWS and PARTITION_FLOW_VIEWS come from flow.mk.
export SDC_FILE      = $(CLCT_ROOT)/constraints/clct.sdc
export CLCT_SDC      = $(SDC_FILE)
export CLCT_SDC_MODE = flow

export ADDITIONAL_LEFS = $(SRAM_LEF) $(PARTITION_VIEWS)/clct_sector.lef

# The SRAM has a typical view only, which serves at both corners. The
# partition's flow-mode views carry the arcs of both modes.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
                        $(SRAM_LIB) $(PARTITION_FLOW_VIEWS)/clct_sector_flow_ss_100C_1v60.lib
export FAST_LIB_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
                        $(SRAM_LIB) $(PARTITION_FLOW_VIEWS)/clct_sector_flow_ff_n40C_1v95.lib

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Width from the SRAM row, height from the bands, the partition row and the
# SRAM row (Floorplan, section 7).
export DIE_AREA  = 0 0 2960.10 1659.20
export CORE_AREA = 9.66 8.16 2950.44 1651.04

export FOOTPRINT_TCL       = $(CLCT_FLOW_DIR)/clct/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(CLCT_FLOW_DIR)/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(CLCT_FLOW_DIR)/clct/macros.tcl
export PDN_TCL             = $(CLCT_FLOW_DIR)/clct/pdn.tcl
export POST_PDN_TCL        = $(CLCT_FLOW_DIR)/clct/pdn_corridor.tcl

# Rows stop 2 um beside and 4 um above and below each macro, which leaves
# rows of 16 um in the partition channels and keeps most of the 80 um north
# channel for the encoders and the sorter.
export MACRO_PLACE_HALO = 2 4
export TAPCELL_TCL      = $(CLCT_FLOW_DIR)/clct/tapcell.tcl

export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met5
export MIN_CLK_ROUTING_LAYER = met3

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Chains 0 to 15 belong to the partitions; the top stitches its own.
export CLCT_SCAN_ENABLE     = scan_en
export CLCT_SCAN_SYNC_FIRST = */stage1$$*
export CLCT_SCAN_CHAINS     = {scan_in[16] scan_out[16] clk} \
                              {scan_in[17] scan_out[17] clk} \
                              {scan_in[18] scan_out[18] clk} \
                              {scan_in[19] scan_out[19] clk} \
                              {scan_in[20] scan_out[20] pclk}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CLCT_FLOW_DIR)/common/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL          = $(CLCT_FLOW_DIR)/common/place_padding.tcl
export PRE_DETAIL_PLACE_TCL          = $(CLCT_FLOW_DIR)/common/place_padding.tcl
export POST_DETAIL_PLACE_TCL         = $(CLCT_FLOW_DIR)/common/fix_placed.tcl
export POST_GLOBAL_PLACE_TCL         = $(CLCT_FLOW_DIR)/clct/spare_cells.tcl

# The strip input unit fills about half of the south band's rows, so the
# target density must allow that much locally, or the unit spills into the
# margins and its pedestal read path spans the die.
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The partitions' and SRAMs' clock pins are sinks of the one tree, balanced
# with the insertion delay that their timing views give. Repair waits for
# the hook, which reads the constraints again against the built tree.
export PRE_CTS_TCL            = $(CLCT_FLOW_DIR)/clct/clock_tree.tcl
export POST_CTS_TCL           = $(CLCT_FLOW_DIR)/common/clock_tree_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# The partitions' clock pins are then taken onto a balanced branch of their
# own (partition_clock.tcl), which the pins reach this long before the mean
# arrival at the top's registers at the slow corner: the partition's own
# insertion delay, 1.78 ns from its pin to the mean of its registers in the
# flat timing of run 26, and a lead of 0.45 ns. The lead leaves the segment
# outputs, which give the top 10.2 ns to the sorter, more of the cycle, and
# the partition inputs, whose budgets had 0.5 ns and more to spare in run 26,
# less of it.
export CLCT_TREE_HOOK              = $(CLCT_FLOW_DIR)/clct/partition_clock.tcl
export CLCT_PARTITION_CLOCK_OFFSET = 2.23

export HOLD_SLACK_MARGIN = 0.15

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL    = $(CLCT_FLOW_DIR)/clct/global_route.tcl
export POST_GLOBAL_ROUTE_TCL   = $(CLCT_FLOW_DIR)/clct/post_global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR     = 1

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

export ADDITIONAL_GDS = $(PARTITION_VIEWS)/clct_sector.gds $(SRAM_GDS)
