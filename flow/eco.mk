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
