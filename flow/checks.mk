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
FLAT_TOP_DEF     = $(FLOW_BUILD)/clct/final.def

# The run that the documents' tables name. Without it the tables are written
# under $(FLAT_BUILD) only.
DOC_RUN ?=
doc_tables = $(PYTHON3) $(CLCT_ROOT)/scripts/doc_tables.py --target $(1) --out $(2) \
	$(if $(DOC_RUN),--run "$(DOC_RUN)" $(foreach doc,$(3),--doc $(CLCT_ROOT)/doc/$(doc)))

LEVEL_BUILD             ?= $(FLOW_BUILD)/level_checks
LEVEL_TOP_DEF           ?= $(FLOW_BUILD)/clct/final.def
LEVEL_REPORT_clct_sector ?= $(FLOW_BUILD)/signoff/clct_sector/report.json
LEVEL_REPORT_clct        ?= $(FLOW_BUILD)/signoff/clct/report.json

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------

# A session is named MODE_CORNER and checks setup and hold. The slow corner
# takes the maximum RC extraction of both levels, the fast corner the minimum.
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
# target fails when any session did. The bus plan's and the integration
# document's tables of flat timing are written from the same figures.
flat-timing:
	mkdir -p $(FLAT_BUILD)
	$(MAKE) --no-print-directory -C $(CLCT_ROOT) -j 2 $(FLAT_TARGETS)
	paste $(foreach session,$(FLAT_SESSIONS),$(FLAT_BUILD)/$(session)/figures.tsv) \
	    | awk -F'\t' '{ name = $$1; for (i = 3; name == "" && i <= NF; i += 2) name = $$i; \
	                    printf "%-60s", name; \
	                    for (i = 2; i <= NF; i += 2) printf " %20s", ($$i == "" ? "-" : $$i); print "" }' \
	    > $(FLAT_BUILD)/summary.txt
	cat $(FLAT_BUILD)/summary.txt
	$(call doc_tables,flat-timing,$(FLAT_BUILD)/tables,bus_plan.rst integration.rst) \
	    flat --flat $(FLAT_BUILD) --top-def $(FLAT_TOP_DEF)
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
# Partition budgets
# ------------------------------------------------------------------------------

# The partition's port budgets of its sign-off configuration, held against
# the boundary figures of the flat sessions, which are run first. The table
# goes into the floorplan document when DOC_RUN is set.
PARTITION_CONFIG = $(CLCT_ROOT)/signoff/clct_sector.toml
partition_budgets = $(PYTHON3) $(CLCT_ROOT)/scripts/partition_budgets.py --flat $(1) \
	--config $(PARTITION_CONFIG) --out $(2)

.PHONY: partition-budgets partition-budgets-selftest
partition-budgets:
	mkdir -p $(FLAT_BUILD)
	$(MAKE) --no-print-directory -C $(CLCT_ROOT) -j 2 $(FLAT_TARGETS)
	$(call partition_budgets,$(FLAT_BUILD),$(FLAT_BUILD)/budgets) \
	    $(if $(DOC_RUN),--run "$(DOC_RUN)" --doc $(CLCT_ROOT)/doc/floorplan.rst)

# Two checks that must fail on the same sessions: one with the strip input
# budget cut from 5.0 to 1.0 ns, which the flat arrivals must miss, and one
# on a copy of the sessions that lacks the boundary figures of one session.
BUDGET_SELFTEST = $(FLAT_BUILD)/budgets_selftest
partition-budgets-selftest:
	rm -rf $(BUDGET_SELFTEST)
	mkdir -p $(BUDGET_SELFTEST)
	$(MAKE) --no-print-directory -C $(CLCT_ROOT) -j 2 $(FLAT_TARGETS)
	$(call partition_budgets,$(FLAT_BUILD),$(BUDGET_SELFTEST)/own) > $(BUDGET_SELFTEST)/own.log || true
	grep "^partition budgets: \(PASS\|FAIL\), " $(BUDGET_SELFTEST)/own.log
	! grep "^MISS GROUP .* sec_strip" $(BUDGET_SELFTEST)/own.log
	if $(call partition_budgets,$(FLAT_BUILD),$(BUDGET_SELFTEST)/cut) --budget 'sec_strip*=0,1.0' \
	        > $(BUDGET_SELFTEST)/cut.log; then \
	    echo "partition budget self-test: the cut strip budget was not caught"; exit 1; fi
	grep "^MISS GROUP func_ss_100C_1v60 setup u_sector[0-3] sec_strip, .* command line budget" $(BUDGET_SELFTEST)/cut.log
	for session in $(FLAT_SESSIONS); do \
	    mkdir -p $(BUDGET_SELFTEST)/sessions/$$session && \
	    cp $(FLAT_BUILD)/$$session/boundary_pins.tsv $(BUDGET_SELFTEST)/sessions/$$session/ || exit 1; \
	done
	rm $(BUDGET_SELFTEST)/sessions/shift_ff_n40C_1v95/boundary_pins.tsv
	if $(call partition_budgets,$(BUDGET_SELFTEST)/sessions,$(BUDGET_SELFTEST)/lost) \
	        > $(BUDGET_SELFTEST)/lost.log; then \
	    echo "partition budget self-test: the missing session was not caught"; exit 1; fi
	grep "^partition budgets: FAIL no boundary figures" $(BUDGET_SELFTEST)/lost.log
	@echo "partition budget self-test: pass"

# ------------------------------------------------------------------------------
# Clock skew of the top
# ------------------------------------------------------------------------------

# The clock's arrival at every port register of the routed top and at each
# partition's clock pin, at the slow corner on the hand-off extraction, held
# to the specification's 300 ps within each set. Clock ports, the test
# controls held by case analysis and the resets, which are bounded by a
# maximum delay, are not port paths here.
CLOCK_SKEW_BUILD  = $(FLOW_BUILD)/clock_skew
CLOCK_SKEW_LIMIT ?= 0.300
clock_skew = mkdir -p $(1) && \
	CLCT_ODB=$(call orfs_results,clct)/6_final.odb CLCT_SPEF=$(FLAT_TOP_SPEFS)/clct_max.spef \
	CLCT_CORNER=ss_100C_1v60 CLCT_EXTRA_LIBS="$(SRAM_LIB) $(PARTITION_VIEWS)/clct_sector_ss_100C_1v60.lib" \
	CLCT_SDC=$(call level_sdc,clct) CLCT_HELD_PORTS="scan_en test_mode" CLCT_RESET_PORTS="rst_n presetn" \
	CLCT_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) CLCT_REPORTS=$(1) $(2) \
	    $(PNR_RUN) $(CLCT_ROOT)/scripts/clock_skew.tcl > $(1)/session.log 2>&1

.PHONY: clock-skew clock-skew-selftest
clock-skew:
	rm -rf $(CLOCK_SKEW_BUILD)
	$(call clock_skew,$(CLOCK_SKEW_BUILD)) \
	    || { grep "clock_skew:" $(CLOCK_SKEW_BUILD)/session.log || tail -5 $(CLOCK_SKEW_BUILD)/session.log; exit 1; }
	grep "clock_skew:" $(CLOCK_SKEW_BUILD)/session.log

# A delay cell in front of u_sector3's clock pin, put in by the script in
# memory, must part the partition pins by more than the limit.
clock-skew-selftest:
	rm -rf $(CLOCK_SKEW_BUILD)_selftest
	if $(call clock_skew,$(CLOCK_SKEW_BUILD)_selftest,CLCT_SKEW_SELFTEST=1); then \
	    echo "clock skew self-test: the late partition pin was not caught"; exit 1; fi
	grep "clock_skew: FAIL, the partition clock pins spread" $(CLOCK_SKEW_BUILD)_selftest/session.log
	@echo "clock skew self-test: pass"

# ------------------------------------------------------------------------------
# Hand-off tables
# ------------------------------------------------------------------------------

# Outline, pins, supply pins, power and scan chains of the integration
# document, from the sign-off reports, abstracts and netlists of both levels
.PHONY: integration-tables
integration-tables:
	$(call doc_tables,integration-tables,$(FLAT_BUILD)/tables,integration.rst) \
	    handoff --top-report $(LEVEL_REPORT_clct) --sector-report $(LEVEL_REPORT_clct_sector) \
	    --top-lef $(FLAT_TOP_SPEFS)/clct.lef --sector-lef $(PARTITION_VIEWS)/clct_sector.lef \
	    --top-netlist $(FLAT_TOP_NETLIST) --sector-netlist $(PARTITION_VIEWS)/clct_sector.v

# ------------------------------------------------------------------------------
# Utilization, channels and IR drop
# ------------------------------------------------------------------------------

# $(1) the top's DEF, $(2) the partition's DEF
level_checks = $(PYTHON3) $(CLCT_ROOT)/scripts/level_checks.py \
	--partition-def $(or $(2),$(FLOW_BUILD)/clct_sector/final.def) --top-def $(1) \
	--lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	      $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	--partition-lef $(PARTITION_VIEWS)/clct_sector.lef \
	--partition-report $(LEVEL_REPORT_clct_sector) --top-report $(LEVEL_REPORT_clct)

.PHONY: level-checks level-checks-selftest
level-checks:
	$(call level_checks,$(LEVEL_TOP_DEF))

# The top's DEF with u_sector3 moved 10 um (10,000 DEF units) east, which
# widens one channel past the limit: the channel line must turn from met to
# a miss. The partition's DEF with every row 12% longer puts its core outside
# the utilization band: that line must turn to a miss too.
level-checks-selftest:
	rm -rf $(LEVEL_BUILD)
	mkdir -p $(LEVEL_BUILD)
	awk '$$1 == "-" && $$2 == "u_sector3" && $$3 == "clct_sector" { \
	         for (i = 4; i < NF; i++) if ($$i == "(") { $$(i + 1) += 10000; break } } { print }' \
	    $(LEVEL_TOP_DEF) > $(LEVEL_BUILD)/wide.def
	awk '$$1 == "ROW" && $$7 == "DO" { $$8 = int($$8 * 1.12) } { print }' \
	    $(FLOW_BUILD)/clct_sector/final.def > $(LEVEL_BUILD)/sector_wide.def
	! cmp -s $(FLOW_BUILD)/clct_sector/final.def $(LEVEL_BUILD)/sector_wide.def
	$(call level_checks,$(LEVEL_TOP_DEF)) > $(LEVEL_BUILD)/final.log || true
	grep "^partition channels .* met$$" $(LEVEL_BUILD)/final.log
	grep "^partition utilization .* met$$" $(LEVEL_BUILD)/final.log
	if $(call level_checks,$(LEVEL_BUILD)/wide.def) > $(LEVEL_BUILD)/wide.log; then \
	    echo "level check self-test: the wide channel was not caught"; exit 1; fi
	grep "^partition channels .* MISS$$" $(LEVEL_BUILD)/wide.log
	if $(call level_checks,$(LEVEL_TOP_DEF),$(LEVEL_BUILD)/sector_wide.def) \
	        > $(LEVEL_BUILD)/sector_wide.log; then \
	    echo "level check self-test: the wide partition outline was not caught"; exit 1; fi
	grep "^partition utilization .* MISS$$" $(LEVEL_BUILD)/sector_wide.log
	@echo "level check self-test: pass"

# ------------------------------------------------------------------------------
# Cells of the top's hold repair
# ------------------------------------------------------------------------------

# Each cell that the routed top's hold repair added, by the endpoint that it
# serves and that endpoint's hold slack before the repair. The self-test feeds
# it a DEF cut off after its first thousand lines, which it must refuse.
HOLD_CELLS_BUILD = $(FLOW_BUILD)/hold_cells
hold_cells = mkdir -p $(2) && \
	CLCT_ODB=$(call orfs_results,clct)/5_3_fillcell.odb CLCT_DEF=$(1) CLCT_REPORTS=$(2) \
	CLCT_SDC=$(call level_sdc,clct) CLCT_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	CLCT_SLOW_LIBS="$(call eco_libs,clct,ss_100C_1v60)" CLCT_FAST_LIBS="$(call eco_libs,clct,ff_n40C_1v95)" \
	    $(PNR_RUN) $(CLCT_ROOT)/scripts/hold_cells.tcl > $(2)/session.log 2>&1

.PHONY: hold-cells hold-cells-selftest
hold-cells:
	rm -rf $(HOLD_CELLS_BUILD)
	$(call hold_cells,$(FLOW_BUILD)/clct/final.def,$(HOLD_CELLS_BUILD)) \
	    || { tail -5 $(HOLD_CELLS_BUILD)/session.log; exit 1; }
	sed -n '/^Class /,/^hold_cells:/p' $(HOLD_CELLS_BUILD)/session.log

hold-cells-selftest:
	rm -rf $(HOLD_CELLS_BUILD)_selftest
	mkdir -p $(HOLD_CELLS_BUILD)_selftest
	head -1000 $(FLOW_BUILD)/clct/final.def > $(HOLD_CELLS_BUILD)_selftest/cut.def
	if $(call hold_cells,$(HOLD_CELLS_BUILD)_selftest/cut.def,$(HOLD_CELLS_BUILD)_selftest/cut); then \
	    echo "hold cell self-test: the cut DEF was not refused"; exit 1; fi
	grep "hold_cells: " $(HOLD_CELLS_BUILD)_selftest/cut/session.log | tail -1
	@echo "hold cell self-test: pass"

# ------------------------------------------------------------------------------
# Route gate
# ------------------------------------------------------------------------------

# The partition's route gate (flow/common/route_gate.tcl) run again on its
# global route database: once on the status and report of the build, which
# it must pass, and once on each bad input, which it must fail with its own
# line. The bad inputs are a missing status, a status that the gate does not
# know, a status that says no report was written beside a report, a report
# with one edge over (in the router's format), one with a line that the gate
# cannot read, one that names no edge, and a setup limit above the slack.
# The report with edges over holds one more than the partition takes.
ROUTE_GATE_BUILD = $(FLOW_BUILD)/route_gate_selftest
ROUTE_GATE_REPORT = $(call orfs_work,clct_sector)/reports/sky130hd/clct_sector/base/congestion_post_repair_timing.rpt
route_gate_written = last incremental global route ended; congestion report written
route_gate_kept    = last incremental global route ended; congestion report not written
comma := ,

# $(1) case folder, $(2) setup limit
route_gate_case = CLCT_ODB=$(call orfs_results,clct_sector)/5_1_grt.odb \
	CLCT_SDC=$(call level_sdc,clct_sector) CLCT_GATE_WNS=$(2) CLCT_EXTRA_LIBS= \
	CLCT_GATE_OVERFLOW=$(ROUTE_GATE_OVERFLOW_clct_sector) \
	CLCT_CONGESTION_REPORT=$(1)/congestion.rpt \
	    $(PNR_RUN) $(FLOW_DIR)/common/route_gate.tcl > $(1)/route_gate.log 2>&1

# $(1) case, $(2) setup limit, $(3) the line that the gate must print
route_gate_bad = if $(call route_gate_case,$(ROUTE_GATE_BUILD)/$(1),$(2)); then \
	    echo "route gate self-test: case $(1) passed the gate"; exit 1; fi; \
	grep -F "$(3)" $(ROUTE_GATE_BUILD)/$(1)/route_gate.log

.PHONY: route-gate-selftest
route-gate-selftest: $(FLOW_BUILD)/clct_sector/groute.done
	rm -rf $(ROUTE_GATE_BUILD)
	for case in build no_status unknown_status stale_report edge_over unread_line no_edge slack; do \
	    mkdir -p $(ROUTE_GATE_BUILD)/$$case; done
	cp $(ROUTE_GATE_REPORT).status $(ROUTE_GATE_BUILD)/build/congestion.rpt.status
	if [ -e $(ROUTE_GATE_REPORT) ]; then cp $(ROUTE_GATE_REPORT) $(ROUTE_GATE_BUILD)/build/congestion.rpt; fi
	$(call route_gate_case,$(ROUTE_GATE_BUILD)/build,$(ROUTE_GATE_WNS)) \
	    || { tail -5 $(ROUTE_GATE_BUILD)/build/route_gate.log; exit 1; }
	grep -F "route_gate: pass" $(ROUTE_GATE_BUILD)/build/route_gate.log
	echo "garbage" > $(ROUTE_GATE_BUILD)/unknown_status/congestion.rpt.status
	echo "$(route_gate_kept)" > $(ROUTE_GATE_BUILD)/stale_report/congestion.rpt.status
	printf 'violation type: Vertical congestion\n\tcomment: capacity:16 usage:17 congestion:1\n' \
	    > $(ROUTE_GATE_BUILD)/stale_report/congestion.rpt
	echo "$(route_gate_written)" > $(ROUTE_GATE_BUILD)/edge_over/congestion.rpt.status
	for edge in $$(seq 0 $(ROUTE_GATE_OVERFLOW_clct_sector)); do cat $(ROUTE_GATE_BUILD)/stale_report/congestion.rpt; done \
	    > $(ROUTE_GATE_BUILD)/edge_over/congestion.rpt
	echo "$(route_gate_written)" > $(ROUTE_GATE_BUILD)/unread_line/congestion.rpt.status
	printf 'violation type: Vertical congestion\n\tcomment: usage over capacity\n' \
	    > $(ROUTE_GATE_BUILD)/unread_line/congestion.rpt
	echo "$(route_gate_written)" > $(ROUTE_GATE_BUILD)/no_edge/congestion.rpt.status
	echo "no edges" > $(ROUTE_GATE_BUILD)/no_edge/congestion.rpt
	echo "$(route_gate_kept)" > $(ROUTE_GATE_BUILD)/slack/congestion.rpt.status
	$(call route_gate_bad,no_status,$(ROUTE_GATE_WNS),route_gate: FAIL$(comma) no status)
	$(call route_gate_bad,unknown_status,$(ROUTE_GATE_WNS),route_gate: FAIL$(comma) unread status)
	$(call route_gate_bad,stale_report,$(ROUTE_GATE_WNS),but the status says it was not written)
	$(call route_gate_bad,edge_over,$(ROUTE_GATE_WNS),route_gate: FAIL$(comma) more than $(ROUTE_GATE_OVERFLOW_clct_sector) gcell edges)
	$(call route_gate_bad,unread_line,$(ROUTE_GATE_WNS),route_gate: FAIL$(comma) unread line)
	$(call route_gate_bad,no_edge,$(ROUTE_GATE_WNS),names no gcell edge)
	$(call route_gate_bad,slack,5.0,route_gate: FAIL$(comma) setup WNS is below)
	@echo "route gate self-test: pass"
