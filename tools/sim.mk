# ==============================================================================
# sim.mk : four-state reset simulation of the top
# ==============================================================================

XRESET_BUILD ?= $(FLOW_BUILD)/xreset
XRESET_RTL   ?= $(CLCT_ROOT)/rtl
XRESET_TB    ?= $(CLCT_ROOT)/tb
KIT_VERILOG  = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL   = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
XRESET_SIM   = $(SIM_EXE) sim -v $(KIT_VERILOG)/primitives.v -v $(KIT_VERILOG)/sky130_fd_sc_hd.v \
               -DFUNCTIONAL -DUNIT_DELAY= --top clct_xreset_tb --threads 2

# The simulator runs in four states, so registers start unknown and only the
# reset can make the outputs known.
.PHONY: xreset xreset-selftest
xreset:
	mkdir -p $(XRESET_BUILD)
	$(XRESET_SIM) $(sort $(wildcard $(XRESET_RTL)/*.v)) $(SRAM_MODEL) $(XRESET_TB)/clct_xreset_tb.sv \
	    > $(XRESET_BUILD)/run.log 2>&1 || { grep -v "Writing\|Reading" $(XRESET_BUILD)/run.log | tail -20; exit 1; }
	grep "XRESET PASS" $(XRESET_BUILD)/run.log

# The same run on a copy of the RTL whose FIFO count has no reset must fail.
xreset-selftest:
	rm -rf $(XRESET_BUILD)/bad_rtl
	mkdir -p $(XRESET_BUILD)/bad_rtl
	cp $(XRESET_RTL)/*.v $(XRESET_BUILD)/bad_rtl/
	sed -i '/fifo_count *<= 4.d0;/d' $(XRESET_BUILD)/bad_rtl/clct_readout.v
	! cmp -s $(XRESET_RTL)/clct_readout.v $(XRESET_BUILD)/bad_rtl/clct_readout.v
	if $(XRESET_SIM) $(XRESET_BUILD)/bad_rtl/*.v $(SRAM_MODEL) $(XRESET_TB)/clct_xreset_tb.sv \
	    > $(XRESET_BUILD)/bad.log 2>&1; then \
	    echo "xreset-selftest: the unreset FIFO count was not caught"; exit 1; \
	fi
	grep -m1 "XRESET FAIL" $(XRESET_BUILD)/bad.log
	@echo "xreset-selftest: the unreset FIFO count was caught"
