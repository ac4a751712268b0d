# ==============================================================================
# checks.mk
# Flat timing and the floorplan targets across both levels
# ==============================================================================

FLAT_BUILD    ?= $(FLOW_BUILD)/flat
FLAT_THREADS  ?= 4
FLAT_SESSIONS  = func_ss_100C_1v60 shift_ss_100C_1v60 func_ff_n40C_1v95 shift_ff_n40C_1v95
FLAT_SCRIPT    = $(CLCT_ROOT)/scripts/flat_timing.tcl
FLAT_TOP_NETLIST = $(call orfs_results,clct)/6_final.v
FLAT_TOP_SPEFS   = $(FLOW_BUILD)/clct/handoff

LEVEL_BUILD             ?= $(FLOW_BUILD)/level_checks
LEVEL_REPORT_clct_sector ?= $(FLOW_BUILD)/signoff/clct_sector/report.json
LEVEL_REPORT_clct        ?= $(FLOW_BUILD)/signoff/clct/report.json

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------

# A session is named MODE_CORNER. The slow corner takes the maximum RC
# extraction of both levels, the fast corner the minimum.
flat_mode   = $(firstword $(subst _, ,$(1)))
flat_corner = $(patsubst $(call flat_mode,$(1))_%,%,$(1))
flat_rc     = $(if $(filter ss_%,$(call flat_corner,$(1))),max,min)
flat_spefs  = $(foreach index,$(2),u_sector$(index) $(PARTITION_VIEWS)/clct_sector_$(call flat_rc,$(1)).spef)

# $(1) session, $(2) output folder, $(3) constraints, $(4) partition indexes
flat_session = mkdir -p $(2) && \
	CLCT_MODE=$(call flat_mode,$(1)) CLCT_CORNER=$(call flat_corner,$(1)) CLCT_REPORTS=$(2) \
	CLCT_TOP_NETLIST=$(FLAT_TOP_NETLIST) CLCT_PARTITION_NETLIST=$(PARTITION_VIEWS)/clct_sector.v \
	CLCT_TOP_SPEF=$(FLAT_TOP_SPEFS)/clct_$(call flat_rc,$(1)).spef \
	CLCT_PARTITION_SPEFS="$(call flat_spefs,$(1),$(4))" CLCT_SDC=$(3) \
	CLCT_EXTRA_LEFS="$(SRAM_LEF)" CLCT_EXTRA_LIBS="$(SRAM_LIB)" \
	    $(PNR_RUN) $(FLAT_SCRIPT) > $(2)/session.log 2>&1

# The sessions have no prerequisites, so that a missing view fails the
# session instead of starting the flow.
FLAT_TARGETS = $(addprefix flat-session-,$(FLAT_SESSIONS))
.PHONY: flat-timing flat-timing-selftest $(FLAT_TARGETS)
$(FLAT_TARGETS): override TOOL_THREADS = $(FLAT_THREADS)
$(FLAT_TARGETS): flat-session-%:
	rm -rf $(FLAT_BUILD)/$*
	$(call flat_session,$*,$(FLAT_BUILD)/$*,$(call level_sdc,clct),0 1 2 3); \
	    echo $$? > $(FLAT_BUILD)/$*/status
	test -f $(FLAT_BUILD)/$*/figures.tsv || printf 'item\t%s did not finish\n' $* > $(FLAT_BUILD)/$*/figures.tsv
	tail -1 $(FLAT_BUILD)/$*/summary.txt 2>/dev/null || tail -3 $(FLAT_BUILD)/$*/session.log

# Two sessions at a time. The table has one column a session, and the
# target fails when any session did.
flat-timing:
	mkdir -p $(FLAT_BUILD)
	$(MAKE) --no-print-directory -C $(CLCT_ROOT) -j 2 $(FLAT_TARGETS)
	paste $(foreach session,$(FLAT_SESSIONS),$(FLAT_BUILD)/$(session)/figures.tsv) \
	    | awk -F'\t' '{ name = $$1; for (i = 3; name == "" && i <= NF; i += 2) name = $$i; \
	                    printf "%-52s", name; \
	                    for (i = 2; i <= NF; i += 2) printf " %24s", ($$i == "" ? "-" : $$i); print "" }' \
	    > $(FLAT_BUILD)/summary.txt
	cat $(FLAT_BUILD)/summary.txt
	@failed=$$(grep -L '^0$$' $(foreach session,$(FLAT_SESSIONS),$(FLAT_BUILD)/$(session)/status)); \
	    if [ -n "$$failed" ]; then echo "flat timing failed: $$failed"; exit 1; fi

# Two sessions that must fail: one whose clk period is cut from 12.475 ns to
# 10 ns, which must show negative setup slack, and one without the SPEF of
# u_sector3, which must show its nets unannotated.
flat-timing-selftest: override TOOL_THREADS = $(FLAT_THREADS)
flat-timing-selftest:
	rm -rf $(FLAT_BUILD)/selftest
	mkdir -p $(FLAT_BUILD)/selftest
	sed 's/12\.475/10.0/' $(call level_sdc,clct) > $(FLAT_BUILD)/selftest/clct_cut.sdc
	! cmp -s $(call level_sdc,clct) $(FLAT_BUILD)/selftest/clct_cut.sdc
	if $(call flat_session,func_ss_100C_1v60,$(FLAT_BUILD)/selftest/cut,$(FLAT_BUILD)/selftest/clct_cut.sdc,0 1 2 3); then \
	    echo "flat timing self-test: the cut period was not caught"; exit 1; fi
	grep "^fault: worst setup slack is -" $(FLAT_BUILD)/selftest/cut/summary.txt
	if $(call flat_session,func_ss_100C_1v60,$(FLAT_BUILD)/selftest/spef,$(call level_sdc,clct),0 1 2); then \
	    echo "flat timing self-test: the missing SPEF was not caught"; exit 1; fi
	grep "^fault: .* drivers of nets have no parasitics" $(FLAT_BUILD)/selftest/spef/summary.txt
	@echo "flat timing self-test: pass"

# ------------------------------------------------------------------------------
# Utilization, channels and IR drop
# ------------------------------------------------------------------------------

# $(1) the top's DEF
level_checks = $(PYTHON3) $(CLCT_ROOT)/scripts/level_checks.py \
	--partition-def $(FLOW_BUILD)/clct_sector/final.def --top-def $(1) \
	--lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	      $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	--partition-lef $(PARTITION_VIEWS)/clct_sector.lef \
	--partition-report $(LEVEL_REPORT_clct_sector) --top-report $(LEVEL_REPORT_clct)

.PHONY: level-checks level-checks-selftest
level-checks:
	$(call level_checks,$(FLOW_BUILD)/clct/final.def)

# The top's DEF with u_sector3 moved 10 um (10,000 DEF units) east, which
# widens one channel past the limit: the channel line must turn from met to
# a miss.
level-checks-selftest:
	rm -rf $(LEVEL_BUILD)
	mkdir -p $(LEVEL_BUILD)
	awk '$$1 == "-" && $$2 == "u_sector3" && $$3 == "clct_sector" { \
	         for (i = 4; i < NF; i++) if ($$i == "(") { $$(i + 1) += 10000; break } } { print }' \
	    $(FLOW_BUILD)/clct/final.def > $(LEVEL_BUILD)/wide.def
	$(call level_checks,$(FLOW_BUILD)/clct/final.def) > $(LEVEL_BUILD)/final.log || true
	grep "^partition channels .* met$$" $(LEVEL_BUILD)/final.log
	if $(call level_checks,$(LEVEL_BUILD)/wide.def) > $(LEVEL_BUILD)/wide.log; then \
	    echo "level check self-test: the wide channel was not caught"; exit 1; fi
	grep "^partition channels .* MISS$$" $(LEVEL_BUILD)/wide.log
	@echo "level check self-test: pass"
