# ==============================================================================
# top_power_proofs.mk : gated top logic against revision 2
# ==============================================================================

TOP_POWER_BUILD   ?= $(FLOW_BUILD)/top_power
TOP_POWER_SCRIPTS  = $(CLCT_ROOT)/scripts/top_power
TOP_POWER_STEPS   ?= 8

# Registers that the clock gates let differ from revision 2 in cycles where
# their value is unused, with every wire that is a direct copy of them
TOP_POWER_PRIVATE  = u_encoder*.encoded u_encoder*.truncated truncated \
                     u_strip_input.slice_read_data* u_strip_input.pedestal_read_data \
                     u_config.pedestal_read_data pedestal_read_data

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

# Passes only on a proved induction; a counterexample or an undecided run
# fails the target.
.PHONY: top-power-proof
top-power-proof:
	bash $(TOP_POWER_SCRIPTS)/prove.sh $(CLCT_ROOT)/rtl $(TOP_POWER_BUILD)/proof $(TOP_POWER_STEPS) \
	    "$(TOP_POWER_PRIVATE)"

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

# The command registers gated on step[0] instead of start load one clock
# late, and must be disproved.
.PHONY: top-power-proof-selftest
top-power-proof-selftest:
	rm -rf $(TOP_POWER_BUILD)/bad_rtl
	mkdir -p $(TOP_POWER_BUILD)/bad_rtl
	cp $(CLCT_ROOT)/rtl/*.v $(TOP_POWER_BUILD)/bad_rtl/
	sed -i 's/\.enable    (start),/.enable    (step[0]),/' $(TOP_POWER_BUILD)/bad_rtl/clct_config.v
	! cmp -s $(CLCT_ROOT)/rtl/clct_config.v $(TOP_POWER_BUILD)/bad_rtl/clct_config.v
	! bash $(TOP_POWER_SCRIPTS)/prove.sh $(TOP_POWER_BUILD)/bad_rtl $(TOP_POWER_BUILD)/bad_proof \
	    $(TOP_POWER_STEPS) "$(TOP_POWER_PRIVATE)"
	grep -q "^disproved " $(TOP_POWER_BUILD)/bad_proof/result.txt
	@echo "top-power-proof-selftest: the late command register load was disproved"
