# ==============================================================================
# equiv.mk
# eqcheck of a level's placed or final netlist against the RTL
# ==============================================================================

EQUIV_STAGE   ?= legal
EQUIV_THREADS ?= 4
EQUIV_WALL_S  ?= 420
EQUIV_LIB      = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# The stage whose netlist is proved: legal in CI, final in the whole
# sign-off run. Each stage has its own work folder and done file.
equiv_odb_place  = 3_3_place_gp.odb
equiv_odb_legal  = 3_place.odb
equiv_odb_final  = 6_final.odb
equiv_name_place = placed
equiv_name_legal = legal
equiv_name_final = final
EQUIV_DIR        = equiv_$(EQUIV_STAGE)

# ------------------------------------------------------------------------------
# Clocks and test ports by level
# ------------------------------------------------------------------------------

clct_sector_EQUIV_CLOCKS   = clk
clct_sector_EQUIV_HELD     = sec_scan_en sec_test_mode
clct_sector_EQUIV_SCAN_OUT = sec_scan_out

clct_EQUIV_CLOCKS   = clk pclk
clct_EQUIV_HELD     = scan_en test_mode
clct_EQUIV_SCAN_OUT = scan_out

# The partition's timing view is not a model of its logic, so the top keeps
# the partition as a box and reads the macro libraries alone.
equiv_libs = $(EQUIV_LIB) $(filter-out $(PARTITION_VIEWS)/%,$($(1)_LIBS))

# ------------------------------------------------------------------------------
# Job files
# ------------------------------------------------------------------------------

equiv_comma := ,
equiv_space := $(subst x, ,x)
equiv_list   = [$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(patsubst %,'%',$(strip $(1))))]
equiv_zeros  = {$(subst @, ,$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(addsuffix :@0,$(strip $(1)))))}

# The outputs job compares the ports over time from any power-up state of
# the netlist, with the glitch rule on clocks and clears. The registers job
# pairs every register with its RTL twin, which the rule cannot take: each
# scan flop's output also feeds the next flop's scan data pin, a reader that
# the RTL lacks.
equiv_claim_outputs   = "mode: replace" "no_guess: true" \
                        $(if $(word 2,$($(1)_EQUIV_CLOCKS)),"control_rule: off")
equiv_claim_registers = "mode: strict" "registers: paired" "control_rule: off"

# The synthesis stages guide the search. Those of a level with boxes are
# refused, because they leave the box modules undefined, so that level goes
# without them.
#
# $(1) level, $(2) job name
define equiv_job
printf '%s\n' \
    "input_paths:" \
    "  - ['in/ref.v', 'in/ref.v.boxes']" \
    "  - ['in/check.v', 'in/ref.v.boxes']" \
    "verilog_design1_top: '$(1)'" \
    "verilog_design2_top: '$(1)'" \
    "liberty_files: $(call equiv_list,$(realpath $(call equiv_libs,$(1))))" \
    "coarse_cells: true" \
    "golden_x: free" \
    "clock: $(call equiv_list,$($(1)_EQUIV_CLOCKS))" \
    "constants: $(call equiv_zeros,$($(1)_EQUIV_HELD))" \
    $(call equiv_claim_$(2),$(1)) \
    $(if $($(1)_BOXES),,"hints: ['$(realpath $(FLOW_BUILD)/$(1)/synth/stages)']") \
    "threads: $(EQUIV_THREADS)" \
    "budget_wall_s: $(EQUIV_WALL_S)" \
    "report_json: $(2).json" \
    "log_file: $(2).log" \
    > $(FLOW_BUILD)/$(1)/$(EQUIV_DIR)/$(2).yaml
endef

# Runs both jobs in the work folder $(1). Each must end in exit 0, or, when
# given, the outputs job in one of the exits $(2) and the registers job in
# one of $(3). The folder is entered by its real path, because the checker
# refuses a path through a symbolic link.
define equiv_run
cd -P $(1) && for job in outputs registers; do \
    status=0; \
    timeout $$(( $(EQUIV_WALL_S) + 120 )) $(EQUIV_EXE) --config $$job.yaml > $$job.out 2>&1 || status=$$?; \
    grep -h "Verdict" $$job.out || tail -5 $$job.out; \
    if [ $$job = outputs ]; then allowed="$(or $(2),0)"; else allowed="$(or $(3),0)"; fi; \
    case " $$allowed " in \
        *" $$status "*) ;; \
        *) echo "equivalence: $$job job in $(1) ended with exit $$status, not $$allowed"; exit 1 ;; \
    esac; \
done
endef

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

# The reference leaves out the scan outputs, which the RTL ties to 0, and the
# netlist copy leaves out the same ports and the cells without signal pins.
$(FLOW_BUILD)/%/$(EQUIV_DIR).done: $(FLOW_BUILD)/%/$(EQUIV_STAGE).done \
                            $(FLOW_DIR)/common/write_netlist.tcl $(TOOLS_DIR)/equiv.mk
	rm -rf $(@D)/$(EQUIV_DIR)
	mkdir -p $(@D)/$(EQUIV_DIR)/in
	CLCT_ODB=$(call orfs_results,$*)/$(equiv_odb_$(EQUIV_STAGE)) \
	CLCT_NETLIST=$(@D)/$(equiv_name_$(EQUIV_STAGE)).v \
	CLCT_DROP_PORTS="$(addsuffix *,$($*_EQUIV_SCAN_OUT))" \
	CLCT_CHECK_NETLIST=$(@D)/$(EQUIV_DIR)/in/check.v \
	    $(PNR_EXE) -exit -no_init -no_splash -threads $(EQUIV_THREADS) \
	    $(FLOW_DIR)/common/write_netlist.tcl > $(@D)/$(EQUIV_DIR)/netlist.log 2>&1 \
	    || { tail -20 $(@D)/$(EQUIV_DIR)/netlist.log; exit 1; }
	$(SYNTH_EXE) ref --top $* $(addprefix --lib ,$(call equiv_libs,$*)) \
	    $(addprefix --blackbox ,$($*_BOXES)) $(addprefix -G ,$($*_PARAMS)) \
	    $(addprefix --remove-port ,$($*_EQUIV_SCAN_OUT)) --threads $(EQUIV_THREADS) \
	    --findings $(@D)/$(EQUIV_DIR)/in/ref.findings -o $(@D)/$(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	    > $(@D)/$(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(@D)/$(EQUIV_DIR)/ref.log; exit 1; }
	$(call equiv_job,$*,outputs)
	$(call equiv_job,$*,registers)
	$(call equiv_run,$(@D)/$(EQUIV_DIR))
	touch $@

# ------------------------------------------------------------------------------
# Self-test on a broken netlist
# ------------------------------------------------------------------------------

# The first two-input NAND of the proved copy (in the partition, of its
# segment select) becomes a NOR. The outputs job must then report a
# difference (exit 1). The registers job must not prove it: a difference
# (1), or registers that it cannot pair (2), which is how it ended on run
# 12's final partition netlist. Any other end, a proof included, fails the
# test. In release 2.0's partition the first NAND lies in a fit engine and
# the next in a cluster select, and for both the outputs job ended without a
# verdict at its budget (exit 2); a NOR in the segment select was found in
# 60 s.
EQUIV_SELFTEST_UNIT_clct_sector = u_best_select/
EQUIV_SELFTEST_UNIT_clct        =
$(FLOW_BUILD)/%/$(EQUIV_DIR)_selftest.done: $(FLOW_BUILD)/%/$(EQUIV_DIR).done
	rm -rf $(@D)/$(EQUIV_DIR)_selftest
	mkdir -p $(@D)/$(EQUIV_DIR)_selftest/in
	cp $(@D)/$(EQUIV_DIR)/in/ref.v $(@D)/$(EQUIV_DIR)/in/ref.v.boxes $(@D)/$(EQUIV_DIR)_selftest/in/
	cp $(@D)/$(EQUIV_DIR)/outputs.yaml $(@D)/$(EQUIV_DIR)/registers.yaml $(@D)/$(EQUIV_DIR)_selftest/
	awk -v unit='$(EQUIV_SELFTEST_UNIT_$*)' '!done && /sky130_fd_sc_hd__nand2_1 / && (unit == "" || index($$0, unit)) \
	     { sub(/sky130_fd_sc_hd__nand2_1 /, "sky130_fd_sc_hd__nor2_1 "); done = 1 } { print }' \
	    $(@D)/$(EQUIV_DIR)/in/check.v > $(@D)/$(EQUIV_DIR)_selftest/in/check.v
	! cmp -s $(@D)/$(EQUIV_DIR)/in/check.v $(@D)/$(EQUIV_DIR)_selftest/in/check.v
	$(call equiv_run,$(@D)/$(EQUIV_DIR)_selftest,1,1 2)
	touch $@

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

define equiv_targets
.PHONY: $(1)-equiv $(1)-equiv-selftest
$(1)-equiv:          $(FLOW_BUILD)/$(1)/$(EQUIV_DIR).done
$(1)-equiv-selftest: $(FLOW_BUILD)/$(1)/$(EQUIV_DIR)_selftest.done
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call equiv_targets,$(level))))

.SECONDARY: $(foreach level,$(FLOW_LEVELS),$(FLOW_BUILD)/$(level)/$(EQUIV_DIR).done)
