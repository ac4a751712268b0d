# ==============================================================================
# eco.mk : revision 2 sources and the functional ECO of the top
# ==============================================================================

# Release 1.2's rtl/ and tb/ stay as they are. Revision 2 is that copy with
# the patches of eco/ applied, in the build folder.
ECO_BUILD   = $(FLOW_BUILD)/eco
ECO_SRC     = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard $(CLCT_ROOT)/eco/*.patch))

$(ECO_SRC)/src.hash: FORCE
	$(call update_hash,$(RTL_FILES) $(wildcard $(CLCT_ROOT)/tb/*) $(ECO_PATCHES))

$(ECO_SRC)/src.done: $(ECO_SRC)/src.hash
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r $(CLCT_ROOT)/rtl $(CLCT_ROOT)/tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/src.done

# ------------------------------------------------------------------------------
# Synthesis of revision 2
# ------------------------------------------------------------------------------

# The top's synthesis, on the patched RTL, with the partition as a black box
ECO_DIR = $(FLOW_BUILD)/clct_eco
ECO_RTL = $(addprefix $(ECO_SRC)/rtl/,$(notdir $(RTL_FILES)))

$(ECO_DIR)/synth.hash: $(ECO_SRC)/src.done $(SRAM_LIB) $(SRAM_LEF) $(FLOW_BUILD)/clct_sector/handoff.done FORCE
	$(call update_hash,$(ECO_RTL) $(call level_sdc,clct) $(TOOLS_DIR)/synth.tcl $(clct_LIBS) $(clct_LEFS), \
	    $(clct_PARAMS) $(clct_BOXES))

$(ECO_DIR)/synth.done: $(ECO_DIR)/synth.hash
	rm -rf $(@D)/synth
	$(SYNTH_RUN) top clct out $(@D)/synth sdc $(call level_sdc,clct) \
	    rtl "$(ECO_RTL)" libs "$(clct_LIBS)" lefs "$(clct_LEFS)" params "$(clct_PARAMS)" \
	    blackboxes "$(clct_BOXES)" \
	    > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(@D)/synth.log
	touch $@

.PHONY: clct_eco-synth
clct_eco-synth: $(ECO_DIR)/synth.done

# ------------------------------------------------------------------------------
# Patch of the routed top
# ------------------------------------------------------------------------------

# The cones of the registers that eco/registers.txt names, and of the new
# registers, taken from revision 2's netlist
ECO_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(clct_LEFS)

# Nets of the new cones that carry the function of an input or of a net of
# the old cones (by simulation of both netlists, with the kit's typical
# Liberty) are taken from there, so that only the logic that differs is
# patched: in run 22 the whole cones were replaced (880 cells).
ECO_FUNCTION_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

$(ECO_DIR)/patch.tcl: $(ECO_DIR)/synth.done $(FLOW_BUILD)/clct/synth.done $(CLCT_ROOT)/eco/registers.txt \
                      $(CLCT_ROOT)/scripts/eco_cones.py $(FLOW_BUILD)/clct/final.done
	$(PYTHON3) $(CLCT_ROOT)/scripts/eco_cones.py --new $(ECO_DIR)/synth/clct.v \
	    --old $(FLOW_BUILD)/clct/synth/clct.v --registers $(CLCT_ROOT)/eco/registers.txt \
	    --lef $(ECO_LEFS) --liberty $(ECO_FUNCTION_LIB) --placed $(call orfs_results,clct)/6_final.v --work $(ECO_DIR)/cones \
	    --out $@.new || { rm -f $@.new; exit 1; }
	mv $@.new $@

# The new registers take their clock from the leaf nets of the nearest
# registers of the configuration block and the sorter that no clock gate
# drives, and join the scan chain of one of their registers. Each leaf that
# takes a new register keeps its wire and is held within its length in the
# start plus twice the branch and ECO_LEAF_ALLOWANCE um.
ECO_CLOCK_PEERS     = u_config/* u_sorter/*
ECO_LINK_CELLS      = u_config/* u_sorter/*
ECO_LEAF_ALLOWANCE  = 20

# Rerouted nets of two or three pins over this many um of bounding box are
# held within 1.25 times it plus 20 um.
ECO_LONG_NET = 100

# The layer adjustments of the top's global route (flow/clct/global_route.tcl)
ECO_LAYER_ADJUST = met1 0.35 met2 0.35 met3 0.10 met4 0.10 met5 0.00

# Density and options of the placement of the new cells. The band between
# the SRAMs and the partitions that holds the sorter and the configuration
# block is full: placed at 0.8 without regard to routes, the new cells left
# 461 gcell edges over capacity; at 0.6 with the routes judged, 313.
ECO_DENSITY    = 0.60
ECO_PLACE_ARGS = -routability_driven

# The inverter that restores the polarity of a source that the old cones
# took inverted
ECO_INVERTER = sky130_fd_sc_hd__inv_2

# Setup and slew margins of the timing repair of the new logic. Run 18's
# first routed patch was repaired to 0 on estimated wires and read -0.274 ns
# once routed; with the flags held and a margin of 0.30 ns the compare paths
# kept +0.164 ns, 0.214 ns short of the partition's output budget. A
# partition output that drives a new cell 210 um away read 0.951 ns of slew
# here and 1.11 ns in sign-off (limit 1.0), so slew is repaired 20% inside
# its limit.
ECO_SETUP_MARGIN       = 0.80
ECO_REPAIR_SLEW_MARGIN = 20

# Loads of the ECO's cells whose slew in the ECO's own extraction exceeds
# ECO_SLEW_CHECK ns: their nets get a chain of ECO_MEND_BUFFER, one every
# ECO_MEND_SPAN um, to the loads over ECO_FAR_LOAD um from the driver, and
# another repair round follows.
# The sign-off's extraction read up to 1.35 times the session's wire
# capacitance on single nets in run 21, where 0.70 ns reads about 0.95.
ECO_SLEW_CHECK  = 0.70
ECO_FAR_LOAD    = 100
ECO_MEND_BUFFER = sky130_fd_sc_hd__buf_4
ECO_MEND_SPAN   = 250

# The partition's output budget for the setup repair (the sec_segment
# budget of the partition's sign-off configuration, 10.2 ns), the mean clock
# arrival of each copy's registers at ss_100C_1v60 in func (flat timing of
# release 1.2 in run 19; the partitions and the clock tree do not change),
# the setup uncertainty of the top's constraints, and the budget slack that
# the repair aims for beyond the clock reconvergence pessimism.
ECO_OUTPUT_BUDGETS   = sec_segment* 10.2
ECO_SECTOR_MEANS     = u_sector0 4.2408 u_sector1 4.2360 u_sector2 4.2535 u_sector3 4.2101
ECO_SETUP_UNCERTAINTY = 0.37
ECO_BUDGET_MARGIN    = 0.10

# Nets whose wires the ECO's routing rounds hold as they are: the anode
# halves. Held clock nets shut 14 pins of new cells off from the router
# (DRT-0073), so the clock wires are left to it.
ECO_HOLD_NETS = $(clct_ECO_LAYER_NETS)

# For each call of the detailed router every other routed net is held as
# special wires, but for the nets of the ECO's own cells and those with a
# wire or via on li1 or met1 within ECO_PIN_ROOM um of such a cell; nets
# within ECO_FAULT_ROOM um of a fault that a call leaves are freed for the
# next call.
ECO_PIN_ROOM   = 0.2
ECO_FAULT_ROOM = 2.0

# Gcell edges over capacity that detailed routing may start with. The top's
# own global route leaves edges over and routes clean; the ECO's routes with
# 313 edges over closed at 0 violations in the first call of the router.
ECO_GATE_OVERFLOW = 400

clct_eco_SETTINGS = $(clct_SETTINGS)
clct_eco_GDS      = $(clct_GDS)

$(ECO_DIR)/eco.hash: $(FLOW_BUILD)/clct/final.done FORCE
	$(call update_hash,$(ECO_DIR)/patch.tcl $(call orfs_results,clct)/5_route.odb \
	    $(FLOW_DIR)/common/function_eco.tcl $(clct_SETTINGS),$(ECO_CLOCK_PEERS) $(ECO_LINK_CELLS) $(ECO_LAYER_ADJUST) \
	    $(ECO_DENSITY) $(ECO_PLACE_ARGS) $(ECO_GATE_OVERFLOW) $(ECO_INVERTER) $(ECO_HOLD_MARGIN) \
	    $(PNR_HOLD_ARGS) $(ECO_REPAIR_SLEW_MARGIN) $(ECO_CAP_MARGIN) $(ECO_SETUP_MARGIN) $(ECO_HOLD_NETS) \
	    $(clct_ECO_LAYER_NETS) $(clct_ECO_LAYERS) $(ECO_LEAF_ALLOWANCE) $(ECO_LONG_NET) \
	    $(ECO_OUTPUT_BUDGETS) $(ECO_SECTOR_MEANS) $(ECO_SETUP_UNCERTAINTY) $(ECO_BUDGET_MARGIN) \
	    $(ECO_SLEW_CHECK) $(ECO_FAR_LOAD) $(ECO_MEND_BUFFER) $(ECO_MEND_SPAN) $(ECO_PIN_ROOM) $(ECO_FAULT_ROOM))

$(ECO_DIR)/eco.hash: $(ECO_DIR)/patch.tcl

$(ECO_DIR)/eco.done: $(ECO_DIR)/eco.hash
	rm -rf $(call orfs_work,clct_eco)
	mkdir -p $(@D)/eco $(call orfs_results,clct_eco)
	cp $(call orfs_results,clct)/5_route.sdc $(call orfs_results,clct_eco)/5_route.sdc
	CLCT_ODB=$(call orfs_results,clct)/5_route.odb CLCT_ECO_ODB=$(call orfs_results,clct_eco)/5_route.odb \
	CLCT_ECO_PATCH=$(ECO_DIR)/patch.tcl CLCT_ECO_DIR=$(@D)/eco CLCT_SDC=$(call level_sdc,clct) \
	CLCT_SLOW_LIBS="$(call eco_libs,clct,ss_100C_1v60)" CLCT_FAST_LIBS="$(call eco_libs,clct,ff_n40C_1v95)" \
	CLCT_FILL_CELLS="$(ECO_FILL_CELLS)" CLCT_DONT_USE="$(ECO_DONT_USE)" \
	CLCT_TOOL_SETTINGS="$(clct_SETTINGS)" CLCT_ECO_LAYER_NETS="$(clct_ECO_LAYER_NETS)" \
	CLCT_ECO_LAYERS="$(clct_ECO_LAYERS)" CLCT_ECO_CLOCK_PEERS="$(ECO_CLOCK_PEERS)" \
	CLCT_ECO_LINK_CELLS="$(ECO_LINK_CELLS)" CLCT_ECO_LAYER_ADJUST="$(ECO_LAYER_ADJUST)" \
	CLCT_ECO_DENSITY=$(ECO_DENSITY) CLCT_ECO_PLACE_ARGS="$(ECO_PLACE_ARGS)" \
	CLCT_ECO_GATE_OVERFLOW=$(ECO_GATE_OVERFLOW) CLCT_ECO_INVERTER=$(ECO_INVERTER) \
	CLCT_HOLD_MARGIN=$(ECO_HOLD_MARGIN) CLCT_HOLD_ARGS="$(PNR_HOLD_ARGS)" \
	CLCT_ECO_SLEW_MARGIN=$(ECO_REPAIR_SLEW_MARGIN) CLCT_ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
	CLCT_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) CLCT_ECO_HOLD_NETS="$(ECO_HOLD_NETS)" \
	CLCT_ECO_LEAF_ALLOWANCE=$(ECO_LEAF_ALLOWANCE) CLCT_ECO_LONG_NET=$(ECO_LONG_NET) \
	CLCT_ECO_OUTPUT_BUDGETS="$(ECO_OUTPUT_BUDGETS)" CLCT_ECO_SECTOR_MEANS="$(ECO_SECTOR_MEANS)" \
	CLCT_ECO_SETUP_UNCERTAINTY=$(ECO_SETUP_UNCERTAINTY) CLCT_ECO_BUDGET_MARGIN=$(ECO_BUDGET_MARGIN) \
	CLCT_ECO_SLEW_CHECK=$(ECO_SLEW_CHECK) CLCT_ECO_FAR_LOAD=$(ECO_FAR_LOAD) CLCT_ECO_MEND_BUFFER=$(ECO_MEND_BUFFER) \
	CLCT_ECO_MEND_SPAN=$(ECO_MEND_SPAN) CLCT_ECO_PIN_ROOM=$(ECO_PIN_ROOM) CLCT_ECO_FAULT_ROOM=$(ECO_FAULT_ROOM) \
	    $(PNR_RUN) $(FLOW_DIR)/common/function_eco.tcl > $(@D)/eco.log 2>&1 \
	    || { tail -20 $(@D)/eco.log; exit 1; }
	grep -h "FLW-097[0-9]\|FLW-095[13]\|FLW-098[345789]" $(@D)/eco.log
	touch $@

$(ECO_DIR)/final.hash: $(ECO_DIR)/eco.done FORCE
	$(call update_hash,$(ECO_DIR)/eco.hash $(FLOW_DIR)/common/gds_pins.py $(clct_GDS))

.PHONY: clct_eco-eco clct_eco-final
clct_eco-eco:   $(ECO_DIR)/eco.done
clct_eco-final: $(ECO_DIR)/final.done

# ------------------------------------------------------------------------------
# Frozen table of the ECO's sign-off
# ------------------------------------------------------------------------------

# Written from the ECO's cell record into signoff/, where it is committed.
# eco-frozen-check fails when the committed table is not the one that the
# build's record gives.
ECO_FROZEN = $(CLCT_ROOT)/signoff/clct_eco_frozen.toml
eco_frozen = $(PYTHON3) $(CLCT_ROOT)/scripts/eco_frozen.py --cells $(ECO_DIR)/eco/cells.txt \
	--start build/clct/final.def --registers 'u_config.dup_*' 'u_sorter.duplicate_held*' --out $(1)

.PHONY: eco-frozen eco-frozen-check
eco-frozen: $(ECO_DIR)/eco.done
	$(call eco_frozen,$(ECO_FROZEN))

eco-frozen-check: $(ECO_DIR)/eco.done
	$(call eco_frozen,$(ECO_DIR)/frozen.toml)
	cmp $(ECO_DIR)/frozen.toml $(ECO_FROZEN)

# ------------------------------------------------------------------------------
# Anode bus wires
# ------------------------------------------------------------------------------

# The anode halves of the ECO's layout must be wired exactly as in release
# 1.2's. The self-test moves one segment of anode_west_0 in a copy of the
# ECO's DEF, which must fail.
net_lengths = $(PYTHON3) $(CLCT_ROOT)/scripts/net_lengths.py --before $(FLOW_BUILD)/clct/final.def \
	--after $(1) --nets $(foreach net,$(clct_ECO_LAYER_NETS),'$(net)') --same

.PHONY: eco-anode-wires eco-anode-wires-selftest
eco-anode-wires: $(ECO_DIR)/final.done
	$(call net_lengths,$(ECO_DIR)/final.def) > $(ECO_DIR)/anode_wires.txt \
	    || { tail -5 $(ECO_DIR)/anode_wires.txt; exit 1; }
	tail -3 $(ECO_DIR)/anode_wires.txt

eco-anode-wires-selftest: $(ECO_DIR)/final.done
	sed '/^ *- anode_west_0 /,/;/ s/ROUTED \(met[0-9]\) ( \([0-9]*\)/ROUTED \1 ( 1\2/' \
	    $(ECO_DIR)/final.def > $(ECO_DIR)/anode_moved.def
	! cmp -s $(ECO_DIR)/final.def $(ECO_DIR)/anode_moved.def
	if $(call net_lengths,$(ECO_DIR)/anode_moved.def) > $(ECO_DIR)/anode_moved.txt; then \
	    echo "anode wire self-test: the moved segment was not caught"; exit 1; fi
	grep "^fault: anode_west_0: wires differ" $(ECO_DIR)/anode_moved.txt
	@echo "anode wire self-test: pass"

# ------------------------------------------------------------------------------
# Sorter paths before and after
# ------------------------------------------------------------------------------

# The worst path into the sorter's registers of release 1.2 and of the ECO:
# setup at ss_100C_1v60 in func and shift on the maximum extraction, hold at
# ff_n40C_1v95 on the minimum one.
sorter_session = CLCT_ODB=$(1) CLCT_SPEF=$(2)/clct_$$3.spef \
	CLCT_MODE=$(3) CLCT_CORNER=$(4) CLCT_SDC=$(call level_sdc,clct) \
	CLCT_EXTRA_LIBS="$(SRAM_LIB) $(PARTITION_VIEWS)/clct_sector_$(4).lib" \
	CLCT_REPORT=$(ECO_DIR)/sorter_paths/$(5)_$(3)_$(4).rpt \
	    $(PNR_RUN) $(CLCT_ROOT)/scripts/sorter_paths.tcl 2>&1 | grep "^sorter_paths: "

.PHONY: eco-sorter-paths
eco-sorter-paths: $(ECO_DIR)/handoff.done
	mkdir -p $(ECO_DIR)/sorter_paths
	for session in "func ss_100C_1v60 max" "shift ss_100C_1v60 max" "func ff_n40C_1v95 min"; do \
	    set -- $$session; \
	    $(call sorter_session,$(call orfs_results,clct)/6_final.odb,$(FLOW_BUILD)/clct/handoff,$$1,$$2,release) \
	        || exit 1; \
	    $(call sorter_session,$(call orfs_results,clct_eco)/6_final.odb,$(ECO_DIR)/handoff,$$1,$$2,eco) \
	        || exit 1; \
	done

# ------------------------------------------------------------------------------
# Picture of the changed region
# ------------------------------------------------------------------------------

# The band between the SRAM row and the partition row, in um, that holds the
# sorter and the configuration block, routed, before and after the ECO
ECO_PICTURE_AREA = 900 940 2100 1140

.PHONY: eco-pictures
eco-pictures: $(ECO_DIR)/final.done
	mkdir -p doc/pictures
	for layout in clct clct_eco; do \
	    QT_QPA_PLATFORM=offscreen CLCT_DEF=$(FLOW_BUILD)/$$layout/final.def \
	    CLCT_EXTRA_LEFS="$(PICTURE_LEFS_clct)" CLCT_IMAGE_AREA="$(ECO_PICTURE_AREA)" \
	    CLCT_IMAGE=$(CLCT_ROOT)/doc/pictures/$${layout}_band.png CLCT_IMAGE_WIDTH=900 \
	        openroad -exit -no_init $(FLOW_DIR)/common/save_image.tcl > $(ECO_DIR)/picture_$$layout.log 2>&1 \
	        || { tail -5 $(ECO_DIR)/picture_$$layout.log; exit 1; }; \
	done
