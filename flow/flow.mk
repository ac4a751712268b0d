# ==============================================================================
# flow.mk
# Synthesis to GDS and hand-off views, by level and stage
# ==============================================================================

FLOW_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CLCT_ROOT := $(abspath $(FLOW_DIR)/..)
include $(CLCT_ROOT)/tools/tools.mk

FLOW_BUILD ?= $(CLCT_ROOT)/build
FLOW_CORES ?= 8
FLOW_HOME  ?= /opt/orfs/flow
PYTHON3    ?= python3

FLOW_LEVELS = clct_sector clct

# ------------------------------------------------------------------------------
# Inputs by level
# ------------------------------------------------------------------------------

RTL_FILES = $(sort $(wildcard $(CLCT_ROOT)/rtl/*.v))

SRAM_NAME  = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_VIEWS = $(FLOW_BUILD)/sram
SRAM_LIB   = $(SRAM_VIEWS)/$(SRAM_NAME)_TT_1p8V_25C.lib
SRAM_LEF   = $(SRAM_VIEWS)/$(SRAM_NAME).lef
SRAM_GDS   = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM_NAME).gds

# Both levels hand off timing views of both modes at every corner. The
# top's layout reads the partition's views of the flow mode, which leaves the
# scan controls free, so that its repairs see the arcs of both modes.
PARTITION_VIEWS      = $(FLOW_BUILD)/clct_sector/handoff
PARTITION_FLOW_VIEWS = $(FLOW_BUILD)/clct_sector/flow_views
VIEW_CORNERS         = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES           = func shift
FLOW_VIEW_CORNERS    = ss_100C_1v60 ff_n40C_1v95

clct_sector_LIBS     =
clct_sector_LEFS     =
clct_sector_PARAMS   = $(if $(FIT_ENGINES),FIT_ENGINES=$(FIT_ENGINES))
clct_sector_BOXES    =
clct_sector_GDS      =
clct_sector_SETTINGS =
clct_LIBS            = $(SRAM_LIB) $(PARTITION_FLOW_VIEWS)/clct_sector_flow_ss_100C_1v60.lib
clct_LEFS            = $(SRAM_LEF) $(PARTITION_VIEWS)/clct_sector.lef
clct_PARAMS          =
clct_BOXES           = clct_sector
clct_GDS             = $(PARTITION_VIEWS)/clct_sector.gds $(SRAM_GDS)
clct_SETTINGS        = $(PNR_LATE_SETTINGS)
clct_ECO             = hold
# Constraints that the routed repair adds to the level's own
clct_ECO_SDC         = $(CLCT_ROOT)/constraints/clct_eco.sdc
# The anode bus's halves, which the global route hook holds to met5
clct_ECO_LAYER_NETS  = anode_west_* anode_east_*
clct_ECO_LAYERS      = met5
clct_VIEWS           = $(foreach corner,$(FLOW_VIEW_CORNERS),$(PARTITION_FLOW_VIEWS)/clct_sector_flow_$(corner).lib)

level_sdc    = $(CLCT_ROOT)/constraints/$(1).sdc
level_config = $(FLOW_DIR)/$(1)/config.mk

synth_inputs = $(RTL_FILES) $(call level_sdc,$(1)) $(TOOLS_DIR)/synth.tcl \
               $($(1)_LIBS) $($(1)_LEFS)
floorplan_inputs = $(FLOW_BUILD)/$(1)/synth/$(1).v $(call level_sdc,$(1)) $($(1)_LEFS) $($(1)_VIEWS) \
                   $(call level_config,$(1)) $(FLOW_DIR)/$(1)/floorplan.tcl \
                   $(FLOW_DIR)/common/pins.tcl $(FLOW_DIR)/common/scan_swap.tcl \
                   $(wildcard $(FLOW_DIR)/$(1)/macros.tcl $(FLOW_DIR)/$(1)/geometry.tcl \
                              $(FLOW_DIR)/$(1)/tapcell.tcl)
pdn_inputs   = $(FLOW_BUILD)/$(1)/floorplan.hash $(FLOW_DIR)/$(1)/pdn.tcl \
               $(wildcard $(FLOW_DIR)/$(1)/pdn_corridor.tcl $(FLOW_DIR)/$(1)/strap_blockage.tcl)
place_inputs = $(FLOW_BUILD)/$(1)/pdn.hash $(FLOW_DIR)/common/scan_stitch.tcl \
               $(FLOW_DIR)/common/place_padding.tcl $(FLOW_DIR)/common/write_def.tcl \
               $(FLOW_DIR)/common/place_in_rows.tcl $(FLOW_DIR)/common/spare_cells.tcl \
               $(wildcard $(FLOW_DIR)/$(1)/place_padding.tcl $(FLOW_DIR)/$(1)/reset_sync.tcl \
                          $(FLOW_DIR)/$(1)/spare_cells.tcl $(FLOW_DIR)/$(1)/global_place.tcl)
legal_inputs = $(FLOW_BUILD)/$(1)/place.hash $(FLOW_DIR)/common/fix_placed.tcl
cts_inputs   = $(FLOW_BUILD)/$(1)/legal.hash $(FLOW_DIR)/common/place_padding.tcl \
               $(wildcard $(FLOW_DIR)/$(1)/place_padding.tcl) \
               $(FLOW_DIR)/common/clock_tree_repair.tcl \
               $(wildcard $(FLOW_DIR)/$(1)/clock_tree.tcl $(FLOW_DIR)/$(1)/partition_clock.tcl) \
               $($(1)_SETTINGS)
groute_inputs = $(FLOW_BUILD)/$(1)/cts.hash $(FLOW_DIR)/common/place_padding.tcl \
                $(FLOW_DIR)/common/global_route_repair.tcl \
                $(wildcard $(FLOW_DIR)/$(1)/place_padding.tcl) \
                $(FLOW_DIR)/common/antenna_repair.tcl \
                $(wildcard $(FLOW_DIR)/$(1)/global_route.tcl $(FLOW_DIR)/$(1)/post_global_route.tcl)
route_inputs = $(FLOW_BUILD)/$(1)/groute.hash $(FLOW_DIR)/common/route_gate.tcl
eco_inputs   = $(FLOW_BUILD)/$(1)/route.hash $(FLOW_DIR)/common/hold_eco.tcl $($(1)_SETTINGS) $($(1)_ECO_SDC)
final_inputs = $(FLOW_BUILD)/$(1)/$(if $($(1)_ECO),eco,route).hash $(FLOW_DIR)/common/gds_pins.py $($(1)_GDS)

# ------------------------------------------------------------------------------
# Content hashes
# ------------------------------------------------------------------------------

# A stage's hash file is rewritten only when the sums of its inputs differ,
# so its time stamp moves with their content and not with their dates. The
# layout stages count the hash of the stage before them among their inputs.
define update_hash
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) && echo "$(2)"; } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

$(FLOW_BUILD)/%/synth.hash: FORCE
	$(call update_hash,$(call synth_inputs,$*),$($*_PARAMS) $($*_BOXES))

$(FLOW_BUILD)/%/floorplan.hash: $(FLOW_BUILD)/%/synth.done FORCE
	$(call update_hash,$(call floorplan_inputs,$*),$(FLOW_CORES))

$(FLOW_BUILD)/%/pdn.hash: $(FLOW_BUILD)/%/floorplan.done FORCE
	$(call update_hash,$(call pdn_inputs,$*))

$(FLOW_BUILD)/%/place.hash: $(FLOW_BUILD)/%/pdn.done FORCE
	$(call update_hash,$(call place_inputs,$*))

$(FLOW_BUILD)/%/legal.hash: $(FLOW_BUILD)/%/place.done FORCE
	$(call update_hash,$(call legal_inputs,$*))

$(FLOW_BUILD)/%/cts.hash: $(FLOW_BUILD)/%/legal.done FORCE
	$(call update_hash,$(call cts_inputs,$*),$(call cts_args,$*) $(PNR_HOLD_ARGS))

$(FLOW_BUILD)/%/groute.hash: $(FLOW_BUILD)/%/cts.done FORCE
	$(call update_hash,$(call groute_inputs,$*),$(PNR_HOLD_ARGS))

$(FLOW_BUILD)/%/route.hash: $(FLOW_BUILD)/%/groute.done FORCE
	$(call update_hash,$(call route_inputs,$*),$(ROUTE_GATE_WNS) $(ROUTE_GATE_OVERFLOW_$*))

$(FLOW_BUILD)/%/eco.hash: $(FLOW_BUILD)/%/route.done FORCE
	$(call update_hash,$(call eco_inputs,$*),$(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(ECO_SCAN_CONTROLS) $(PNR_HOLD_ARGS) $(ECO_SLEW_MARGIN) \
	    $(ECO_CAP_MARGIN) $($*_ECO_LAYER_NETS) $($*_ECO_LAYERS))

$(FLOW_BUILD)/%/final.hash: $(FLOW_BUILD)/%/route.done FORCE
	$(call update_hash,$(call final_inputs,$*))

$(SRAM_VIEWS)/views.hash: FORCE
	$(call update_hash,$(FLOW_DIR)/make_sram_views.sh)

# ------------------------------------------------------------------------------
# SRAM views
# ------------------------------------------------------------------------------

$(SRAM_LIB) $(SRAM_LEF) &: $(SRAM_VIEWS)/views.hash
	$(FLOW_DIR)/make_sram_views.sh $(SRAM_VIEWS)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(FLOW_BUILD)/%/synth.done: $(FLOW_BUILD)/%/synth.hash
	rm -rf $(@D)/synth
	$(SYNTH_RUN) top $* out $(@D)/synth sdc $(call level_sdc,$*) \
	    rtl "$(RTL_FILES)" libs "$($*_LIBS)" lefs "$($*_LEFS)" params "$($*_PARAMS)" \
	    blackboxes "$($*_BOXES)" \
	    > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(@D)/synth.log
	touch $@

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

orfs_work    = $(FLOW_BUILD)/$(1)/orfs
orfs_results = $(call orfs_work,$(1))/results/sky130hd/$(1)/base
orfs_make    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(call level_config,$(1)) \
               WORK_HOME=$(call orfs_work,$(1)) FLOW_VARIANT=base \
               OPENROAD_EXE=$(PNR_OPENROAD) NUM_CORES=$(FLOW_CORES) \
               SYNTH_NETLIST_FILES=$(FLOW_BUILD)/$(1)/synth/$(1).v \
               CLCT_ROOT=$(CLCT_ROOT) CLCT_FLOW_DIR=$(FLOW_DIR) \
               SRAM_LIB=$(SRAM_LIB) SRAM_LEF=$(SRAM_LEF) SRAM_GDS=$(SRAM_GDS) \
               PARTITION_VIEWS=$(PARTITION_VIEWS) PARTITION_FLOW_VIEWS=$(PARTITION_FLOW_VIEWS) \
               CLCT_TOOL_SETTINGS="$($(1)_SETTINGS)" \
               CLCT_HOLD_ARGS="$(PNR_HOLD_ARGS)"
# Steps that are done are named with -o, or the flow's make would run them
# again from the netlist.
orfs_done    = $(foreach step,$(2),-o $(call orfs_results,$(1))/$(step))
orfs_synth   = 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc

$(FLOW_BUILD)/%/floorplan.done: $(FLOW_BUILD)/%/floorplan.hash
	rm -rf $(call orfs_work,$*)
	$(call orfs_make,$*) $(call orfs_results,$*)/2_3_floorplan_tapcell.odb \
	    > $(@D)/floorplan.log 2>&1 || { tail -30 $(@D)/floorplan.log; exit 1; }
	touch $@

$(FLOW_BUILD)/%/pdn.done: $(FLOW_BUILD)/%/pdn.hash
	rm -f $(call orfs_results,$*)/2_4_* $(call orfs_results,$*)/2_floorplan.* $(call orfs_results,$*)/3_*
	$(call orfs_make,$*) $(call orfs_done,$*,$(orfs_synth) 2_1_floorplan.odb 2_1_floorplan.sdc \
	        2_2_floorplan_macro.odb 2_3_floorplan_tapcell.odb) \
	    $(call orfs_results,$*)/2_floorplan.odb $(call orfs_results,$*)/2_floorplan.sdc \
	    > $(@D)/pdn.log 2>&1 || { tail -30 $(@D)/pdn.log; exit 1; }
	touch $@

$(FLOW_BUILD)/%/place.done: $(FLOW_BUILD)/%/place.hash
	rm -f $(call orfs_results,$*)/3_*
	$(call orfs_make,$*) $(call orfs_done,$*,$(orfs_synth) 2_1_floorplan.odb 2_1_floorplan.sdc \
	        2_2_floorplan_macro.odb 2_3_floorplan_tapcell.odb 2_4_floorplan_pdn.odb \
	        2_floorplan.odb 2_floorplan.sdc) \
	    $(call orfs_results,$*)/3_3_place_gp.odb \
	    > $(@D)/place.log 2>&1 || { tail -30 $(@D)/place.log; exit 1; }
	CLCT_ODB=$(call orfs_results,$*)/3_3_place_gp.odb CLCT_DEF=$(@D)/placed.def \
	    $(PNR_RUN) $(FLOW_DIR)/common/write_def.tcl > $(@D)/write_def.log 2>&1
	touch $@

# Port buffers are sized and the placement made legal, so that the floorplan
# check sees cells on their rows.
$(FLOW_BUILD)/%/legal.done: $(FLOW_BUILD)/%/legal.hash
	rm -f $(call orfs_results,$*)/3_4_* $(call orfs_results,$*)/3_5_* $(call orfs_results,$*)/3_place.*
	$(call orfs_make,$*) $(call orfs_done,$*,$(orfs_synth) 2_1_floorplan.odb 2_1_floorplan.sdc \
	        2_2_floorplan_macro.odb 2_3_floorplan_tapcell.odb 2_4_floorplan_pdn.odb \
	        2_floorplan.odb 2_floorplan.sdc 3_1_place_gp_skip_io.odb 3_2_place_iop.odb \
	        3_3_place_gp.odb) \
	    $(call orfs_results,$*)/3_place.odb $(call orfs_results,$*)/3_place.sdc \
	    > $(@D)/legal.log 2>&1 || { tail -30 $(@D)/legal.log; exit 1; }
	CLCT_ODB=$(call orfs_results,$*)/3_place.odb CLCT_DEF=$(@D)/legal.def \
	    $(PNR_RUN) $(FLOW_DIR)/common/write_def.tcl > $(@D)/write_def.log 2>&1
	touch $@

# ------------------------------------------------------------------------------
# Clock tree, routing and finishing
# ------------------------------------------------------------------------------

orfs_placed = $(orfs_synth) 2_1_floorplan.odb 2_1_floorplan.sdc 2_2_floorplan_macro.odb \
              2_3_floorplan_tapcell.odb 2_4_floorplan_pdn.odb 2_floorplan.odb 2_floorplan.sdc \
              3_1_place_gp_skip_io.odb 3_2_place_iop.odb 3_3_place_gp.odb 3_4_place_resized.odb \
              3_5_place_dp.odb 3_place.odb 3_place.sdc
orfs_cts    = 4_1_cts.odb 4_cts.odb 4_cts.sdc
orfs_groute = 5_1_grt.odb 5_1_grt.sdc
orfs_route  = 5_2_route.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc

# Each stage removes the results of the stages after it, so that the flow's
# make builds them again from the new database.
orfs_logs  = $(call orfs_work,$(1))/logs/sky130hd/$(1)/base
orfs_clear = rm -f $(foreach step,$(2),$(call orfs_results,$(1))/$(step)* $(call orfs_logs,$(1))/$(step)*)

# The top's tree is built from the clkbuf and clkinv families at drives 4 to
# 16. Left to its default the tree builder keeps to the buf and inv
# families, which gave a mean insertion delay of 4.11 ns at ss_100C_1v60 on
# the first build of revision 2 (4.49 ns in release 1.2). With drives 1 and
# 2 as well, the tree took 13 levels and the mean stayed at 4.09 ns.
CTS_BUFFERS_clct = $(foreach drive,4 8 16,sky130_fd_sc_hd__clkbuf_$(drive) sky130_fd_sc_hd__clkinv_$(drive))
cts_args = $(PNR_CTS_ARGS) $(if $(CTS_BUFFERS_$(1)),-buf_list {$(CTS_BUFFERS_$(1))})

$(FLOW_BUILD)/%/cts.done: $(FLOW_BUILD)/%/cts.hash
	$(call orfs_clear,$*,4_ 5_ 6_)
	$(call orfs_make,$*) CTS_ARGS="$(call cts_args,$*)" $(call orfs_done,$*,$(orfs_placed)) \
	    $(call orfs_results,$*)/4_cts.odb $(call orfs_results,$*)/4_cts.sdc \
	    > $(@D)/cts.log 2>&1 || { tail -30 $(@D)/cts.log; exit 1; }
	grep -h "FLW-093" $(@D)/cts.log
	touch $@

$(FLOW_BUILD)/%/groute.done: $(FLOW_BUILD)/%/groute.hash
	$(call orfs_clear,$*,5_ 6_)
	$(call orfs_make,$*) $(call orfs_done,$*,$(orfs_placed) $(orfs_cts)) \
	    $(call orfs_results,$*)/5_1_grt.odb \
	    > $(@D)/groute.log 2>&1 || { tail -30 $(@D)/groute.log; exit 1; }
	$(PNR_GROUTE_SUMMARY) $(call orfs_logs,$*)/5_1_grt.log | tail -1
	touch $@

# Detailed routing starts only when the global routes meet setup within
# ROUTE_GATE_WNS at the slow corner and leave no more gcell edges over their
# adjusted capacity than the level's ROUTE_GATE_OVERFLOW. The gate prints the
# worst paths when they do not. The partition's global routes up to run 15
# ended 2 to 16 edges over, each by one track; with its straps' columns kept
# free of cells and the enumerator padded by three sites (trial 16d) none
# was left. With the reset synchronizer set beside rst_n and the spare groups
# added, every trial ended one to three edges over, each by one track where
# the layer still had free tracks, and each time in another place (a strap
# column, the enumerator's middle, the lowest rows); the build with one edge
# over routed with no violation. With the gated RTL of release 2.0 two edges
# were left, both on met3 beside the strap column at x = 220.8 um in the
# lowest rows. The gate takes two such edges and prints a MISS for them. The top's shares are set for its corridor and channels, which
# route clean with edges over, so only its slack gates.
ROUTE_GATE_WNS ?= -0.25
ROUTE_GATE_OVERFLOW_clct_sector = 2
ROUTE_GATE_OVERFLOW_clct        = any

$(FLOW_BUILD)/%/route.done: $(FLOW_BUILD)/%/route.hash
	$(call orfs_clear,$*,5_2 5_3 5_route 6_)
	CLCT_ODB=$(call orfs_results,$*)/5_1_grt.odb CLCT_SDC=$(call level_sdc,$*) \
	CLCT_GATE_WNS=$(ROUTE_GATE_WNS) CLCT_EXTRA_LIBS="$($*_LIBS)" \
	CLCT_GATE_OVERFLOW=$(ROUTE_GATE_OVERFLOW_$*) \
	CLCT_CONGESTION_REPORT=$(call orfs_work,$*)/reports/sky130hd/$*/base/congestion_post_repair_timing.rpt \
	    $(PNR_RUN) $(FLOW_DIR)/common/route_gate.tcl > $(@D)/route_gate.log 2>&1 \
	    || { tail -10 $(@D)/route_gate.log; exit 1; }
	tail -3 $(@D)/route_gate.log
	$(call orfs_make,$*) $(call orfs_done,$*,$(orfs_placed) $(orfs_cts) $(orfs_groute)) \
	    $(call orfs_results,$*)/5_route.odb $(call orfs_results,$*)/5_route.sdc \
	    > $(@D)/route.log 2>&1 || { tail -30 $(@D)/route.log; exit 1; }
	$(PNR_ROUTE_SUMMARY) $(call orfs_logs,$*)/5_2_route.log | tail -1
	touch $@

# The top's routed database gets a last setup and hold repair, timed on its own
# extraction with the fast and slow views of every cell and macro, and the
# changed nets are routed again. It reads the fill cell stage's database and
# writes the one that the final stage reads. The top's port budgets count
# from the mean clock arrival at its own registers here and in the top's
# sign-off, and from that of both levels' registers in flat timing, where the
# partitions' registers arrive earlier. The margin covers the difference,
# which was 0.068 ns at ff_n40C_1v95 on the strip inputs of run 11.
ECO_HOLD_MARGIN ?= 0.10
# Setup is repaired in func to this margin at the slow corner. The
# partitions' segment outputs leave the top 10.2 ns to the sorter, the
# repair's session reads these paths up to 0.12 ns below sign-off (run 26),
# and the budget asks 0.10 ns of margin.
ECO_SETUP_MARGIN ?= 0.40
ECO_SCAN_CONTROLS = scan_en test_mode
# Slew and load are repaired this many percent inside their limits, on the
# extracted wires of the routed database.
ECO_SLEW_MARGIN ?= 5
ECO_CAP_MARGIN  ?= 5
ECO_FILL_CELLS  = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 \
                  sky130_fd_sc_hd__fill_8
# The platform's barred cells: probes and the low-power flow's cells
ECO_DONT_USE    = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
eco_libs = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(2).lib $(SRAM_LIB) \
           $(PARTITION_FLOW_VIEWS)/clct_sector_flow_$(2).lib

$(FLOW_BUILD)/%/eco.done: $(FLOW_BUILD)/%/eco.hash
	$(call orfs_clear,$*,6_)
	mkdir -p $(@D)/eco
	CLCT_ODB=$(call orfs_results,$*)/5_3_fillcell.odb CLCT_ECO_ODB=$(call orfs_results,$*)/5_route.odb \
	CLCT_ECO_DIR=$(@D)/eco CLCT_SDC=$(call level_sdc,$*) CLCT_ECO_SDC="$($*_ECO_SDC)" \
	CLCT_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	CLCT_SETUP_MARGIN=$(ECO_SETUP_MARGIN) CLCT_SCAN_CONTROLS="$(ECO_SCAN_CONTROLS)" \
	CLCT_SLOW_LIBS="$(call eco_libs,$*,ss_100C_1v60)" CLCT_FAST_LIBS="$(call eco_libs,$*,ff_n40C_1v95)" \
	CLCT_FILL_CELLS="$(ECO_FILL_CELLS)" CLCT_DONT_USE="$(ECO_DONT_USE)" CLCT_HOLD_ARGS="$(PNR_HOLD_ARGS)" \
	CLCT_TOOL_SETTINGS="$($*_SETTINGS)" CLCT_ECO_LAYER_NETS="$($*_ECO_LAYER_NETS)" \
	CLCT_ECO_LAYERS="$($*_ECO_LAYERS)" CLCT_ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
	CLCT_ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
	    $(PNR_RUN) $(FLOW_DIR)/common/hold_eco.tcl > $(@D)/eco.log 2>&1 \
	    || { tail -20 $(@D)/eco.log; exit 1; }
	grep -h "FLW-097" $(@D)/eco.log
	touch $@

$(FLOW_BUILD)/clct/final.hash: $(FLOW_BUILD)/clct/eco.done

# The signed-off layout is the DEF of the final report and its GDS, with the
# pin shapes drawn as metal too, so that the top's wires that end on them
# connect.
$(FLOW_BUILD)/%/final.done: $(FLOW_BUILD)/%/final.hash
	$(call orfs_clear,$*,6_)
	$(call orfs_make,$*) $(call orfs_done,$*,$(orfs_placed) $(orfs_cts) $(orfs_groute) $(orfs_route)) \
	    finish > $(@D)/final.log 2>&1 || { tail -30 $(@D)/final.log; exit 1; }
	cp $(call orfs_results,$*)/6_final.def $(@D)/final.def
	klayout -zz -r $(FLOW_DIR)/common/gds_pins.py \
	    -rd input=$(call orfs_results,$*)/6_final.gds -rd output=$(@D)/final.gds \
	    > $(@D)/gds_pins.log 2>&1 || { tail -10 $(@D)/gds_pins.log; exit 1; }
	tail -1 $(@D)/gds_pins.log
	touch $@

# ------------------------------------------------------------------------------
# Partition views
# ------------------------------------------------------------------------------

$(FLOW_BUILD)/%/views.done: $(FLOW_BUILD)/%/place.done $(FLOW_DIR)/common/write_views.tcl
	mkdir -p $(@D)/views
	for corner in $(VIEW_CORNERS); do \
	    CLCT_LEVEL=$* CLCT_CORNER=$$corner CLCT_VIEWS=$(@D)/views \
	    CLCT_ODB=$(call orfs_results,$*)/3_3_place_gp.odb CLCT_SDC=$(call level_sdc,$*) \
	        $(PNR_RUN) $(FLOW_DIR)/common/write_views.tcl > $(@D)/views/$$corner.log 2>&1 \
	        || { tail -20 $(@D)/views/$$corner.log; exit 1; }; \
	done
	touch $@

# The hand-off set of the routed partition: abstract, timing views of each
# mode and SPEF of each corner, netlist, constraints and GDS. The flow mode's
# views for the top's layout are written beside it.
$(FLOW_BUILD)/%/handoff.done: $(FLOW_BUILD)/%/final.done $(FLOW_DIR)/common/write_routed_views.tcl \
                              $(FLOW_DIR)/common/write_abstract.tcl
	rm -rf $(@D)/handoff $(@D)/flow_views
	mkdir -p $(@D)/handoff $(@D)/flow_views
	CLCT_LEVEL=$* CLCT_VIEWS=$(@D)/handoff CLCT_ODB=$(call orfs_results,$*)/6_final.odb \
	    $(PNR_RUN) $(FLOW_DIR)/common/write_abstract.tcl > $(@D)/handoff/abstract.log 2>&1 \
	    || { tail -20 $(@D)/handoff/abstract.log; exit 1; }
	grep -h "FLW-0941" $(@D)/handoff/abstract.log
	for corner in $(VIEW_CORNERS); do \
	    for mode in $(VIEW_MODES) $(if $(filter clct_sector,$*),flow); do \
	        dir=$(@D)/handoff; [ $$mode = flow ] && dir=$(@D)/flow_views; \
	        [ $$mode = flow ] && [ $$corner = tt_025C_1v80 ] && continue; \
	        view=$*_$$corner; [ $$mode = func ] || view=$*_$${mode}_$$corner; \
	        CLCT_LEVEL=$* CLCT_CORNER=$$corner CLCT_VIEW_MODE=$$mode CLCT_VIEW_NAME=$$view \
	        CLCT_VIEWS=$$dir CLCT_SPEF_DIR=$(@D)/handoff \
	        CLCT_ODB=$(call orfs_results,$*)/6_final.odb CLCT_SDC=$(call level_sdc,$*) \
	            $(PNR_RUN) $(FLOW_DIR)/common/write_routed_views.tcl > $$dir/$$view.log 2>&1 \
	            || { tail -20 $$dir/$$view.log; exit 1; }; \
	    done; \
	done
	cp $(call orfs_results,$*)/6_final.v $(@D)/handoff/$*.v
	cp $(call level_sdc,$*) $(@D)/handoff/$*.sdc
	cp $(@D)/final.gds $(@D)/handoff/$*.gds
	touch $@

# The top's hand-off set: its abstract, the timing views of each mode and
# the SPEF of each corner (read with the SRAM's view and the partition's view
# of that corner and mode),
# the netlists of both levels and one file that holds both, constraints and
# the GDS merged with the partition and the SRAMs.
$(FLOW_BUILD)/clct/handoff.done: $(FLOW_BUILD)/clct/final.done $(FLOW_DIR)/clct/write_views.tcl \
                                 $(FLOW_DIR)/common/write_abstract.tcl
	rm -rf $(@D)/handoff
	mkdir -p $(@D)/handoff
	CLCT_LEVEL=clct CLCT_VIEWS=$(@D)/handoff CLCT_ODB=$(call orfs_results,clct)/6_final.odb \
	    $(PNR_RUN) $(FLOW_DIR)/common/write_abstract.tcl > $(@D)/handoff/abstract.log 2>&1 \
	    || { tail -20 $(@D)/handoff/abstract.log; exit 1; }
	grep -h "FLW-0941" $(@D)/handoff/abstract.log
	for corner in $(VIEW_CORNERS); do \
	    for mode in $(VIEW_MODES); do \
	        suffix=$$corner; [ $$mode = func ] || suffix=$${mode}_$$corner; \
	        CLCT_CORNER=$$corner CLCT_VIEW_MODE=$$mode CLCT_VIEW_NAME=clct_$$suffix \
	        CLCT_VIEWS=$(@D)/handoff CLCT_ODB=$(call orfs_results,clct)/6_final.odb \
	        CLCT_SDC=$(call level_sdc,clct) \
	        CLCT_EXTRA_LIBS="$(SRAM_LIB) $(PARTITION_VIEWS)/clct_sector_$$suffix.lib" \
	            $(PNR_RUN) $(FLOW_DIR)/clct/write_views.tcl > $(@D)/handoff/clct_$$suffix.log 2>&1 \
	            || { tail -20 $(@D)/handoff/clct_$$suffix.log; exit 1; }; \
	    done; \
	done
	cp $(call orfs_results,clct)/6_final.v $(@D)/handoff/clct.v
	cat $(PARTITION_VIEWS)/clct_sector.v $(@D)/handoff/clct.v > $(@D)/handoff/clct_full.v
	cp $(call level_sdc,clct) $(@D)/handoff/clct.sdc
	cp $(@D)/final.gds $(@D)/handoff/clct.gds
	touch $@

# ------------------------------------------------------------------------------
# Reports and checks
# ------------------------------------------------------------------------------

# Setup at the slow corner after global placement (timing) and after the
# legal placement with its port buffers and repairs (timing_legal).
report_timing = mkdir -p $(@D)/$(2) && \
	CLCT_ODB=$(call orfs_results,$(1))/$(3) CLCT_SDC=$(call level_sdc,$(1)) \
	CLCT_REPORTS=$(@D)/$(2) CLCT_EXTRA_LIBS="$($(1)_LIBS)" \
	    $(PNR_RUN) $(FLOW_DIR)/common/report_timing.tcl > $(@D)/$(2).log 2>&1 \
	    || { tail -30 $(@D)/$(2).log; exit 1; }; \
	cat $(@D)/$(2)/summary.txt

$(FLOW_BUILD)/%/timing.done: $(FLOW_BUILD)/%/place.done $(FLOW_DIR)/common/report_timing.tcl
	$(call report_timing,$*,timing,3_3_place_gp.odb)
	touch $@

$(FLOW_BUILD)/%/timing_legal.done: $(FLOW_BUILD)/%/legal.done $(FLOW_DIR)/common/report_timing.tcl
	$(call report_timing,$*,timing_legal,3_place.odb)
	touch $@

# Each mode's constraints match and time everything, every supply pin is
# joined and every macro is legal.
$(FLOW_BUILD)/%/verify.done: $(FLOW_BUILD)/%/legal.done $(FLOW_DIR)/common/check_stage.tcl
	for mode in func shift; do \
	    CLCT_SDC_MODE=$$mode CLCT_ODB=$(call orfs_results,$*)/3_place.odb \
	    CLCT_SDC=$(call level_sdc,$*) CLCT_EXTRA_LIBS="$($*_LIBS)" \
	        $(PNR_RUN) $(FLOW_DIR)/common/check_stage.tcl > $(@D)/verify_$$mode.log 2>&1 \
	        || { grep FAIL $(@D)/verify_$$mode.log; exit 1; }; \
	    tail -1 $(@D)/verify_$$mode.log; \
	done
	touch $@

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

define level_targets
.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-place $(1)-legal $(1)-views $(1)-timing \
        $(1)-timing-legal $(1)-verify $(1)-check $(1)-early \
        $(1)-cts $(1)-groute $(1)-route $(1)-eco $(1)-final $(1)-handoff
$(1)-synth:     $(FLOW_BUILD)/$(1)/synth.done
$(1)-floorplan: $(FLOW_BUILD)/$(1)/floorplan.done
$(1)-pdn:       $(FLOW_BUILD)/$(1)/pdn.done
$(1)-place:     $(FLOW_BUILD)/$(1)/place.done
$(1)-legal:     $(FLOW_BUILD)/$(1)/legal.done
$(1)-views:     $(FLOW_BUILD)/$(1)/views.done
$(1)-timing:    $(FLOW_BUILD)/$(1)/timing.done
$(1)-timing-legal: $(FLOW_BUILD)/$(1)/timing_legal.done
$(1)-verify:    $(FLOW_BUILD)/$(1)/verify.done
$(1)-cts:       $(FLOW_BUILD)/$(1)/cts.done
$(1)-groute:    $(FLOW_BUILD)/$(1)/groute.done
$(1)-route:     $(FLOW_BUILD)/$(1)/route.done
$(1)-eco:       $(FLOW_BUILD)/$(1)/eco.done
$(1)-final:     $(FLOW_BUILD)/$(1)/final.done
$(1)-handoff:   $(FLOW_BUILD)/$(1)/handoff.done

# The table of spare groups is written beside the build, and into the
# floorplan document when DOC_RUN names the run.
$(1)-check: $(FLOW_BUILD)/$(1)/legal.done
	$(PYTHON3) $(CLCT_ROOT)/scripts/check_floorplan.py --level $(1) \
	    --def $(FLOW_BUILD)/$(1)/legal.def --config $(call level_config,$(1)) \
	    --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $($(1)_LEFS) \
	    --table $(FLOW_BUILD)/$(1)/spares.rst \
	    $(if $(DOC_RUN),--run "$(DOC_RUN)" --doc $(CLCT_ROOT)/doc/floorplan.rst)

$(1)-early: $(FLOW_BUILD)/$(1)/place.done
	cd $(CLCT_ROOT) && signoff run signoff/$(1).toml \
	    --early $(FLOW_BUILD)/$(1)/placed.def --out $(FLOW_BUILD)/$(1)/early
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call level_targets,$(level))))

# The top takes the SRAM views and the routed partition's abstract and
# timing views.
$(FLOW_BUILD)/clct/synth.hash: $(SRAM_LIB) $(SRAM_LEF) $(FLOW_BUILD)/clct_sector/handoff.done

FLOW_STAGES = synth floorplan pdn place legal cts groute route eco final
.SECONDARY: $(foreach level,$(FLOW_LEVELS),$(foreach stage,$(FLOW_STAGES), \
                $(FLOW_BUILD)/$(level)/$(stage).hash $(FLOW_BUILD)/$(level)/$(stage).done))
include $(CLCT_ROOT)/tools/equiv.mk
