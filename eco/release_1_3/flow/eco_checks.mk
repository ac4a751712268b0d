# ==============================================================================
# eco_checks.mk : hand-off and own checks of the top's ECO
# ==============================================================================

# ------------------------------------------------------------------------------
# The ECO as a level
# ------------------------------------------------------------------------------

# The ECO's database is the top's, so it keeps the top's module, macros, test
# ports and placed scan chains. Its reference is revision 2's RTL, and the
# new scan flops stand in the chain that scan_insert.txt names.
clct_eco_TOP            = clct
clct_eco_BASE           = clct
clct_eco_RTL            = $(ECO_RTL)
clct_eco_TB             = $(ECO_SRC)/tb
clct_eco_LIBS           = $(clct_LIBS)
clct_eco_PARAMS         = $(clct_PARAMS)
clct_eco_BOXES          = $(clct_BOXES)
clct_eco_EQUIV_CLOCKS   = $(clct_EQUIV_CLOCKS)
clct_eco_EQUIV_HELD     = $(clct_EQUIV_HELD)
clct_eco_EQUIV_SCAN_OUT = $(clct_EQUIV_SCAN_OUT)

clct_eco_SCAN_INSERT    = $(ECO_DIR)/eco/scan_insert.txt

ECO_RESULTS = $(call orfs_results,clct_eco)
ECO_SCAN    = $(ECO_DIR)/scan_final

# The ECO's checks always read its final database, whatever stage the
# release's checks are run on.
eco_final = $(MAKE) --no-print-directory -C $(CLCT_ROOT) EQUIV_STAGE=final SCAN_STAGE=final
eco_check = $(MAKE) --no-print-directory -C $(CLCT_ROOT)

# ------------------------------------------------------------------------------
# Hand-off set
# ------------------------------------------------------------------------------

# The same set as the top's, from the ECO's final database. The ECO changes
# no port, so its abstract and the pins of its DEF must equal those of
# release 1.2's top, which are read from the release's build as it stands.
def_pins = awk '/^DIEAREA / { print } /^PINS /, /^END PINS/ { print }' $(1)

$(ECO_DIR)/handoff.done: $(ECO_DIR)/final.done $(FLOW_DIR)/clct/write_views.tcl \
                         $(FLOW_DIR)/common/write_abstract.tcl
	rm -rf $(@D)/handoff
	mkdir -p $(@D)/handoff
	CLCT_LEVEL=clct CLCT_VIEWS=$(@D)/handoff CLCT_ODB=$(ECO_RESULTS)/6_final.odb \
	    $(PNR_RUN) $(FLOW_DIR)/common/write_abstract.tcl > $(@D)/handoff/abstract.log 2>&1 \
	    || { tail -20 $(@D)/handoff/abstract.log; exit 1; }
	grep -h "FLW-0941" $(@D)/handoff/abstract.log
	for corner in $(VIEW_CORNERS); do \
	    CLCT_CORNER=$$corner CLCT_VIEWS=$(@D)/handoff CLCT_ODB=$(ECO_RESULTS)/6_final.odb \
	    CLCT_SDC=$(call level_sdc,clct) CLCT_EXTRA_LIBS="$(SRAM_LIB) $(PARTITION_VIEWS)/clct_sector_$$corner.lib" \
	        $(PNR_RUN) $(FLOW_DIR)/clct/write_views.tcl > $(@D)/handoff/$$corner.log 2>&1 \
	        || { tail -20 $(@D)/handoff/$$corner.log; exit 1; }; \
	done
	cp $(ECO_RESULTS)/6_final.v $(@D)/handoff/clct.v
	cat $(PARTITION_VIEWS)/clct_sector.v $(@D)/handoff/clct.v > $(@D)/handoff/clct_full.v
	cp $(call level_sdc,clct) $(@D)/handoff/clct.sdc
	cp $(@D)/final.gds $(@D)/handoff/clct.gds
	rm -rf $(@D)/handoff_pins
	mkdir -p $(@D)/handoff_pins
	cmp $(FLOW_BUILD)/clct/handoff/clct.lef $(@D)/handoff/clct.lef
	$(call def_pins,$(FLOW_BUILD)/clct/final.def) > $(@D)/handoff_pins/release.txt
	$(call def_pins,$(@D)/final.def) > $(@D)/handoff_pins/eco.txt
	grep -q "^END PINS" $(@D)/handoff_pins/eco.txt
	cmp $(@D)/handoff_pins/release.txt $(@D)/handoff_pins/eco.txt
	@echo "ECO hand-off: abstract and $$(grep -c '^ *- ' $(@D)/handoff_pins/eco.txt) pins equal release 1.2's"
	touch $@

.PHONY: clct_eco-handoff
clct_eco-handoff: $(ECO_DIR)/handoff.done

# ------------------------------------------------------------------------------
# Equivalence and scan shift
# ------------------------------------------------------------------------------

# The partition runs as its hand-off netlist, which the ECO's database reads
# unchanged, and its chains pass through as in the top.
scan_models_clct_eco  = $(PARTITION_VIEWS)/clct_sector.v $(SRAM_MODEL)
scan_lengths_clct_eco = --partition $(FLOW_BUILD)/clct_sector/place.log $(call scan_report,clct_sector) \
                        $(PARTITION_VIEWS)/clct_sector.v --copies 4 --insert $(clct_eco_SCAN_INSERT)

$(ECO_DIR)/equiv_final.done: $(ECO_SRC)/src.done
$(ECO_SCAN)/lengths.f: $(clct_eco_SCAN_INSERT) $(PARTITION_VIEWS)/clct_sector.v
$(ECO_SCAN).done: $(ECO_SRC)/src.done

.SECONDARY: $(ECO_DIR)/equiv_final.done $(ECO_SCAN)/netlist.v $(ECO_SCAN)/lengths.f $(ECO_SCAN).done

.PHONY: clct_eco-equiv clct_eco-equiv-selftest clct_eco-scan clct_eco-scan-selftest
clct_eco-equiv:
	$(eco_final) $(ECO_DIR)/equiv_final.done

clct_eco-equiv-selftest:
	$(eco_final) $(ECO_DIR)/equiv_final_selftest.done

clct_eco-scan:
	$(eco_final) $(ECO_SCAN).done

clct_eco-scan-selftest:
	$(eco_final) $(ECO_SCAN)_selftest.done $(ECO_SCAN)_insert_selftest.done

# ------------------------------------------------------------------------------
# Four-state reset
# ------------------------------------------------------------------------------

ECO_XRESET = XRESET_RTL=$(ECO_SRC)/rtl XRESET_TB=$(ECO_SRC)/tb XRESET_BUILD=$(ECO_DIR)/xreset

.PHONY: clct_eco-xreset clct_eco-xreset-selftest
clct_eco-xreset: $(ECO_SRC)/src.done
	$(eco_check) $(ECO_XRESET) xreset

clct_eco-xreset-selftest: $(ECO_SRC)/src.done
	$(eco_check) $(ECO_XRESET) xreset-selftest

# ------------------------------------------------------------------------------
# Flat timing, partition budgets, level and floorplan checks
# ------------------------------------------------------------------------------

# The release's targets with the ECO's netlist, SPEFs and DEF, its sign-off
# report and folders of its own. The documents' tables are never written
# from these runs.
ECO_FLAT  = FLAT_BUILD=$(ECO_DIR)/flat FLAT_TOP_NETLIST=$(ECO_RESULTS)/6_final.v \
            FLAT_TOP_SPEFS=$(ECO_DIR)/handoff FLAT_TOP_DEF=$(ECO_DIR)/final.def DOC_RUN=
ECO_LEVEL = LEVEL_BUILD=$(ECO_DIR)/level_checks LEVEL_TOP_DEF=$(ECO_DIR)/final.def \
            LEVEL_REPORT_clct=$(FLOW_BUILD)/signoff/clct_eco/report.json

.PHONY: clct_eco-flat-timing clct_eco-flat-timing-selftest clct_eco-partition-budgets \
        clct_eco-partition-budgets-selftest clct_eco-level-checks clct_eco-level-checks-selftest \
        clct_eco-check
clct_eco-flat-timing:
	$(eco_check) $(ECO_FLAT) flat-timing

clct_eco-flat-timing-selftest:
	$(eco_check) $(ECO_FLAT) flat-timing-selftest

clct_eco-partition-budgets:
	$(eco_check) $(ECO_FLAT) partition-budgets

clct_eco-partition-budgets-selftest:
	$(eco_check) $(ECO_FLAT) partition-budgets-selftest

clct_eco-level-checks:
	$(eco_check) $(ECO_LEVEL) level-checks

clct_eco-level-checks-selftest:
	$(eco_check) $(ECO_LEVEL) level-checks-selftest

# The top's targets, on the ECO's final layout
clct_eco-check:
	$(PYTHON3) $(CLCT_ROOT)/scripts/check_floorplan.py --level clct \
	    --def $(ECO_DIR)/final.def --config $(call level_config,clct) \
	    --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(clct_LEFS)
