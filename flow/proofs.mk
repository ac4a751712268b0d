# ==============================================================================
# proofs.mk : sequential proofs of the sector's surviving mutants
# ==============================================================================

PROOF_BUILD     ?= $(FLOW_BUILD)/mutant_proof
PROOF_SCRIPTS    = $(CLCT_ROOT)/scripts/mutant_proof
PROOF_SECONDS   ?= 1800
PROOF_SCAN_FREE ?= 0
# Cycles of reset at the start of each trace; 0 leaves rst_n free from the
# zero start on.
PROOF_RESET_STEPS ?= 3
PROOF_JOBS      ?= 4

# One patch for each surviving control mutant of the sector, named after its
# row in the sign-off command's mutant table
PROOF_PATCHES  = $(sort $(wildcard $(PROOF_SCRIPTS)/m[0-9]*.patch))
PROOF_NAMES    = $(patsubst $(PROOF_SCRIPTS)/%.patch,%,$(PROOF_PATCHES))
PROOF_RESULTS  = $(addprefix $(PROOF_BUILD)/,$(addsuffix /result.txt,$(PROOF_NAMES)))
PROOF_TOOLS    = $(wildcard $(PROOF_SCRIPTS)/*.py $(PROOF_SCRIPTS)/*.tcl $(PROOF_SCRIPTS)/*.sv \
                   $(PROOF_SCRIPTS)/*.v $(PROOF_SCRIPTS)/*.sh $(PROOF_SCRIPTS)/*.in)

# ------------------------------------------------------------------------------
# Survivors
# ------------------------------------------------------------------------------

# Passes only when every mutant is proved; a disproved or undecided one
# fails the target.
.PHONY: mutant-proofs
mutant-proofs:
	mkdir -p $(PROOF_BUILD)
	rm -f $(PROOF_RESULTS)
	$(MAKE) -j $(PROOF_JOBS) -f $(CLCT_ROOT)/Makefile $(PROOF_RESULTS)
	cat $(PROOF_RESULTS) | tee $(PROOF_BUILD)/summary.txt
	test $$(grep -c " proved " $(PROOF_BUILD)/summary.txt) -eq $(words $(PROOF_NAMES))

$(PROOF_BUILD)/%/result.txt: $(PROOF_SCRIPTS)/%.patch $(PROOF_TOOLS)
	PROOF_RESET_STEPS=$(PROOF_RESET_STEPS) bash $(PROOF_SCRIPTS)/prove.sh $* $< $(PROOF_BUILD) $(PROOF_SECONDS) $(PROOF_SCAN_FREE)

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

# A caught mutant, second_valid inverted (row 102), must be disproved with a
# trace.
PROOF_SELFTEST = selftest_m102_second_valid_inverted

.PHONY: mutant-proof-selftest
mutant-proof-selftest:
	mkdir -p $(PROOF_BUILD)
	PROOF_RESET_STEPS=$(PROOF_RESET_STEPS) bash $(PROOF_SCRIPTS)/prove.sh $(PROOF_SELFTEST) $(PROOF_SCRIPTS)/$(PROOF_SELFTEST).patch \
	    $(PROOF_BUILD) $(PROOF_SECONDS) $(PROOF_SCAN_FREE)
	grep -q "^$(PROOF_SELFTEST) disproved " $(PROOF_BUILD)/$(PROOF_SELFTEST)/result.txt
	ls $(PROOF_BUILD)/$(PROOF_SELFTEST)/*/engine_*/trace.vcd
