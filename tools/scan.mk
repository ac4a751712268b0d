# ==============================================================================
# scan.mk : scan shift simulation of the placed or final netlists
# ==============================================================================

SCAN_THREADS ?= 2
SCAN_SIM      = $(SIM_EXE) sim -v $(KIT_VERILOG)/primitives.v -v $(KIT_VERILOG)/sky130_fd_sc_hd.v \
                -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --threads $(SCAN_THREADS)

# The stage whose netlist is simulated: legal in CI, final in the whole
# sign-off run.
SCAN_STAGE   ?= legal
scan_odb_legal = 3_place.odb
scan_odb_final = 6_final.odb

scan_dir     = $(FLOW_BUILD)/$(1)/scan_$(SCAN_STAGE)
scan_report  = $(call orfs_work,$(1))/reports/sky130hd/$(1)/base/scan_chains.txt
scan_benches = $(CLCT_ROOT)/tb/clct_scan_shift.sv $(CLCT_ROOT)/tb/$(1)_scan_tb.sv

# ------------------------------------------------------------------------------
# Netlists and chain lengths by level
# ------------------------------------------------------------------------------

# The top's partitions run as their own placed netlist, one model for all
# four instances, and their chains take scan_in[15:0].
scan_models_clct_sector =
scan_models_clct        = $(call scan_dir,clct_sector)/netlist.v $(SRAM_MODEL)
scan_lengths_clct_sector =
scan_lengths_clct        = --partition $(FLOW_BUILD)/clct_sector/place.log \
                           $(call scan_report,clct_sector) $(call scan_dir,clct_sector)/netlist.v \
                           --copies 4

$(call scan_dir,clct)/lengths.f: $(call scan_dir,clct_sector)/netlist.v

# The netlist of the stage, written as for the equivalence check but into the
# scan folder, so that the simulation does not wait for a proof.
$(FLOW_BUILD)/%/scan_$(SCAN_STAGE)/netlist.v: $(FLOW_BUILD)/%/$(SCAN_STAGE).done $(FLOW_DIR)/common/write_netlist.tcl
	mkdir -p $(@D)
	CLCT_ODB=$(call orfs_results,$*)/$(scan_odb_$(SCAN_STAGE)) CLCT_NETLIST=$@ \
	CLCT_DROP_PORTS="$(addsuffix *,$($*_EQUIV_SCAN_OUT))" CLCT_CHECK_NETLIST=$(@D)/check.v \
	    $(PNR_EXE) -exit -no_init -no_splash -threads $(SCAN_THREADS) \
	    $(FLOW_DIR)/common/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
	    || { tail -20 $(@D)/netlist.log; exit 1; }

$(FLOW_BUILD)/%/scan_$(SCAN_STAGE)/lengths.f: $(FLOW_BUILD)/%/scan_$(SCAN_STAGE)/netlist.v \
                                             $(CLCT_ROOT)/scripts/scan_lengths.py
	$(PYTHON3) $(CLCT_ROOT)/scripts/scan_lengths.py --log $(FLOW_BUILD)/$*/place.log \
	    --report $(call scan_report,$*) --netlist $< $(scan_lengths_$*) > $@.new \
	    || { rm -f $@.new; exit 1; }
	mv $@.new $@
	tr '\n' ' ' < $@; echo

# ------------------------------------------------------------------------------
# Shift simulation
# ------------------------------------------------------------------------------

# $(1) level, $(2) netlist of the level, $(3) log
scan_run = $(SCAN_SIM) --top $(1)_scan_tb -f $(call scan_dir,$(1))/lengths.f \
           $(2) $(scan_models_$(1)) $(call scan_benches,$(1)) > $(3) 2>&1

$(FLOW_BUILD)/%/scan_$(SCAN_STAGE).done: $(FLOW_BUILD)/%/scan_$(SCAN_STAGE)/lengths.f $(TOOLS_DIR)/scan.mk
	$(call scan_run,$*,$(@D)/scan_$(SCAN_STAGE)/netlist.v,$(@D)/scan_$(SCAN_STAGE)/run.log) \
	    || { grep "SCAN\|rror" $(@D)/scan_$(SCAN_STAGE)/run.log | tail -20; exit 1; }
	grep "^SCAN" $(@D)/scan_$(SCAN_STAGE)/run.log
	grep -q "^SCAN PASS" $(@D)/scan_$(SCAN_STAGE)/run.log
	touch $@

# ------------------------------------------------------------------------------
# Self-test on broken chains
# ------------------------------------------------------------------------------

# Two copies of the netlist must fail: one with the scan inputs of the first
# two scan flops swapped, and one whose first scan input is tied to 0. Spare
# flops are passed over, since their scan inputs are tied low already and
# they are on no chain.
$(FLOW_BUILD)/%/scan_$(SCAN_STAGE)_selftest.done: $(FLOW_BUILD)/%/scan_$(SCAN_STAGE).done
	awk 'NR == FNR { if (/^ *sky130_fd_sc_hd__/) name = $$2; \
	                 if (/\.SCD\(/ && name !~ /spare_/ && count < 2) { count++; line[count] = FNR; text[count] = $$0 } next } \
	     FNR == line[1] { print text[2]; next } \
	     FNR == line[2] { print text[1]; next } \
	     { print }' $(@D)/scan_$(SCAN_STAGE)/netlist.v $(@D)/scan_$(SCAN_STAGE)/netlist.v > $(@D)/scan_$(SCAN_STAGE)/swapped.v
	awk '/^ *sky130_fd_sc_hd__/ { name = $$2 } \
	     !done && name !~ /spare_/ && /\.SCD\(/ { sub(/\.SCD\([^)]*\)/, ".SCD(1'"'"'b0)"); done = 1 } { print }' \
	    $(@D)/scan_$(SCAN_STAGE)/netlist.v > $(@D)/scan_$(SCAN_STAGE)/cut.v
	for case in swapped cut; do \
	    if cmp -s $(@D)/scan_$(SCAN_STAGE)/netlist.v $(@D)/scan_$(SCAN_STAGE)/$$case.v; then \
	        echo "scan self-test: the $$case copy equals the netlist"; exit 1; \
	    fi; \
	    if $(call scan_run,$*,$(@D)/scan_$(SCAN_STAGE)/$$case.v,$(@D)/scan_$(SCAN_STAGE)/$$case.log); then \
	        echo "scan self-test: the $$case chain was not caught"; exit 1; \
	    fi; \
	    grep -q "SCAN FAIL" $(@D)/scan_$(SCAN_STAGE)/$$case.log \
	        || { echo "scan self-test: the $$case run ended without a verdict"; tail -5 $(@D)/scan_$(SCAN_STAGE)/$$case.log; exit 1; }; \
	    echo "scan self-test: $$case copy caught, failing chains: $$(grep -c '^SCAN chain .* errors [1-9]' $(@D)/scan_$(SCAN_STAGE)/$$case.log)"; \
	done
	touch $@

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

define scan_targets
.PHONY: $(1)-scan $(1)-scan-selftest
$(1)-scan:          $(FLOW_BUILD)/$(1)/scan_$(SCAN_STAGE).done
$(1)-scan-selftest: $(FLOW_BUILD)/$(1)/scan_$(SCAN_STAGE)_selftest.done
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call scan_targets,$(level))))
$(foreach level,$(FLOW_LEVELS),$(eval $(call scan_dir,$(level)).done: $(call scan_benches,$(level))))

.SECONDARY: $(foreach level,$(FLOW_LEVELS),$(call scan_dir,$(level))/netlist.v \
                $(call scan_dir,$(level))/lengths.f $(FLOW_BUILD)/$(level)/scan_$(SCAN_STAGE).done)
