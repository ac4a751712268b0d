# ==============================================================================
# power_proofs.mk : gated sector RTL against revision 2
# ==============================================================================

POWER_PROOF_BUILD   ?= $(FLOW_BUILD)/power_equiv
POWER_PROOF_SCRIPTS  = $(CLCT_ROOT)/scripts/power_equiv
POWER_PROOF_SECONDS ?= 3600

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

# Passes only on a finished proof; a counterexample or a time-out fails the
# target.
.PHONY: power-proofs
power-proofs:
	mkdir -p $(POWER_PROOF_BUILD)
	bash $(POWER_PROOF_SCRIPTS)/prove.sh gated $(CLCT_ROOT)/rtl $(POWER_PROOF_BUILD) \
	    $(POWER_PROOF_SECONDS)
	grep -q "^gated proved " $(POWER_PROOF_BUILD)/gated/result.txt

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

# The beat 1 Gatti registers on the beat 1 gate instead of the road gate
# must be disproved with a trace.
POWER_PROOF_SELFTEST = selftest_out1_on_beat1

.PHONY: power-proof-selftest
power-proof-selftest:
	rm -rf $(POWER_PROOF_BUILD)/$(POWER_PROOF_SELFTEST).rtl
	mkdir -p $(POWER_PROOF_BUILD)/$(POWER_PROOF_SELFTEST).rtl
	cp -r $(CLCT_ROOT)/rtl $(POWER_PROOF_BUILD)/$(POWER_PROOF_SELFTEST).rtl/
	cd $(POWER_PROOF_BUILD)/$(POWER_PROOF_SELFTEST).rtl && \
	    patch -p1 --quiet < $(POWER_PROOF_SCRIPTS)/$(POWER_PROOF_SELFTEST).patch
	bash $(POWER_PROOF_SCRIPTS)/prove.sh $(POWER_PROOF_SELFTEST) $(POWER_PROOF_BUILD)/$(POWER_PROOF_SELFTEST).rtl/rtl \
	    $(POWER_PROOF_BUILD) $(POWER_PROOF_SECONDS)
	grep -q "^$(POWER_PROOF_SELFTEST) disproved " $(POWER_PROOF_BUILD)/$(POWER_PROOF_SELFTEST)/result.txt
	test -s $(POWER_PROOF_BUILD)/$(POWER_PROOF_SELFTEST)/trace.vcd
