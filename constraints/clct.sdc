# ==============================================================================
# clct.sdc
# Top-level timing, functional and scan shift
# ==============================================================================

# Mode: func, shift, or flow. The layout runs in flow, which is func with the
# scan controls left free, so that shift paths are repaired for hold too.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::env(CLCT_SDC_MODE)]} {
    set mode $::env(CLCT_SDC_MODE)
}
if {$mode ni {func shift flow}} {
    error "clct.sdc: unknown mode $mode"
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set clk_period  [expr {$mode eq "shift" ? 40.0 : 12.475}]
set pclk_period [expr {$mode eq "shift" ? 40.0 : 50.0}]

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.37 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk pclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its delays carry 10% either way.
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late  1.10 -cell_delay $sram

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan shift and the reset bypass are off in func and on in shift. In flow
# both stay free and get port delays below.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# ------------------------------------------------------------------------------
# Drivers, loads and slew
# ------------------------------------------------------------------------------

# A partition's timing views are written without drivers, which would
# otherwise be counted into every arc of the view.
if {![info exists ::env(CLCT_SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# The SRAM's own 0.04 ns limit on its address and mask pins is met by no
# cell, so those pins are held to this limit instead.
set_max_transition 1.0 [current_design]

# ------------------------------------------------------------------------------
# Port budgets, clk
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set at_clk  [at_mean_arrival clk]
set at_pclk [at_mean_arrival pclk]

# Strip data, south edge
set strip_ports [get_ports {strip_charge[*] strip_beat}]
set_input_delay {*}$at_clk -max 5.6 $strip_ports
set_input_delay {*}$at_clk -min 0.0 $strip_ports

# L1 accept, north edge
set_input_delay {*}$at_clk -max 5.0 [get_ports l1a]
set_input_delay {*}$at_clk -min 0.0 [get_ports l1a]

# Trigger link, east edge
set trigger_ports [get_ports {trig_data[*] trig_beat}]
set_output_delay {*}$at_clk -max 6.2 $trigger_ports
set_output_delay {*}$at_clk -min 0.0 $trigger_ports

# Readout stream, east edge
set_input_delay  {*}$at_clk -max 5.0 [get_ports rdo_ready]
set_input_delay  {*}$at_clk -min 0.0 [get_ports rdo_ready]
set readout_ports [get_ports {rdo_data[*] rdo_valid}]
set_output_delay {*}$at_clk -max 5.0 $readout_ports
set_output_delay {*}$at_clk -min 0.0 $readout_ports

# Anode bus, west to east
set_input_delay  {*}$at_clk -max 6.8 [get_ports {anode_in[*]}]
set_input_delay  {*}$at_clk -min 0.0 [get_ports {anode_in[*]}]
set_output_delay {*}$at_clk -max 6.8 [get_ports {anode_out[*]}]
set_output_delay {*}$at_clk -min 0.0 [get_ports {anode_out[*]}]

# Scan chains 0 to 19, north edge: 40% of the period
set clk_scan_budget [expr {0.4 * $clk_period}]
set clk_scan_in  {}
set clk_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend clk_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$at_clk -max $clk_scan_budget $clk_scan_in
set_input_delay  {*}$at_clk -min 0.0              $clk_scan_in
set_output_delay {*}$at_clk -max $clk_scan_budget $clk_scan_out
set_output_delay {*}$at_clk -min 0.0              $clk_scan_out

# In flow the scan controls are timed to the flops of both clocks, each
# against its own clock: timed against clk alone, their paths to pclk flops
# were held to the closest edges of the two periods (-9.5 ns in run 7), and
# the repairs chased them. The checks across the two clocks through these
# ports are cut. Sign-off's modes hold both ports by case analysis.
if {$mode eq "flow"} {
    set control_ports [get_ports {scan_en test_mode}]
    set_input_delay {*}$at_clk -max [expr {0.4 * $clk_period}] $control_ports
    set_input_delay {*}$at_clk -min 0.0 $control_ports
    set_input_delay {*}$at_pclk -max [expr {0.4 * $pclk_period}] -add_delay $control_ports
    set_input_delay {*}$at_pclk -min 0.0 -add_delay $control_ports
    set_false_path -from [get_clocks clk]  -through $control_ports -to [get_clocks pclk]
    set_false_path -from [get_clocks pclk] -through $control_ports -to [get_clocks clk]
}

# ------------------------------------------------------------------------------
# Port budgets, pclk
# ------------------------------------------------------------------------------

# APB, north edge: 40% of the period
set apb_budget [expr {0.4 * $pclk_period}]
set apb_inputs  [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay  {*}$at_pclk -max $apb_budget $apb_inputs
set_input_delay  {*}$at_pclk -min 0.0         $apb_inputs
set_output_delay {*}$at_pclk -max $apb_budget $apb_outputs
set_output_delay {*}$at_pclk -min 0.0         $apb_outputs

# Scan chain 20, north edge
set_input_delay  {*}$at_pclk -max $apb_budget [get_ports {scan_in[20]}]
set_input_delay  {*}$at_pclk -min 0.0         [get_ports {scan_in[20]}]
set_output_delay {*}$at_pclk -max $apb_budget [get_ports {scan_out[20]}]
set_output_delay {*}$at_pclk -min 0.0         [get_ports {scan_out[20]}]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

set_input_delay {*}$at_clk  0.0 [get_ports rst_n]
set_input_delay {*}$at_pclk 0.0 [get_ports presetn]

# Both resets are asserted asynchronously and released through a synchronizer
# of their own domain, so their arrival is bounded rather than timed to the
# clock. In shift the bypass carries them to every flop within the same bound.
set_max_delay 12.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]

# A removal check against an asynchronous assertion has no meaning, since the
# release is timed by the synchronizers' own flops.
set_false_path -hold -from [get_ports {rst_n presetn}]

# ------------------------------------------------------------------------------
# APB handshake crossings
# ------------------------------------------------------------------------------

# The request enters the clk domain through a two-flop synchronizer, so it
# is bounded to one clk period and has no hold check against pclk.
set_max_delay 12.0 -ignore_clock_latency \
    -from [get_cells {u_apb_slave/request*}] -to [get_cells {u_config/u_request_sync/stage1*}]
# Its hold check against an unrelated clock has no meaning.
set_false_path -hold \
    -from [get_cells {u_apb_slave/request*}] -to [get_cells {u_config/u_request_sync/stage1*}]

# The acknowledge enters the pclk domain through a two-flop synchronizer.
set_max_delay 12.0 -ignore_clock_latency \
    -from [get_cells {u_config/acknowledge*}] -to [get_cells {u_apb_slave/u_acknowledge_sync/stage1*}]
# Its hold check against an unrelated clock has no meaning.
set_false_path -hold \
    -from [get_cells {u_config/acknowledge*}] -to [get_cells {u_apb_slave/u_acknowledge_sync/stage1*}]

# The clk domain's reset flag enters the pclk domain through a two-flop
# synchronizer.
set_max_delay 12.0 -ignore_clock_latency \
    -from [get_cells {u_config/reset_flag*}] -to [get_cells {u_apb_slave/u_reset_flag_sync/stage1*}]
# Its hold check against an unrelated clock has no meaning.
set_false_path -hold \
    -from [get_cells {u_config/reset_flag*}] -to [get_cells {u_apb_slave/u_reset_flag_sync/stage1*}]

# Address and write data are held from before the request rises until the
# acknowledge is seen, and the clk side takes them only while its synchronized
# request is high. The bound keeps them within the two clocks of that
# synchronizer.
set_max_delay 12.0 -ignore_clock_latency \
    -from [get_cells {u_apb_slave/hold_*}] -to [get_cells {u_config/command_*}]
# The held words do not change while they are taken, so hold is not checked.
set_false_path -hold \
    -from [get_cells {u_apb_slave/hold_*}] -to [get_cells {u_config/command_*}]

# Read data and error are held from before the acknowledge rises until the
# request falls, and the pclk side takes them only once its synchronized
# acknowledge is high.
set_max_delay 12.0 -ignore_clock_latency \
    -from [get_cells {u_config/response_*}] -to [get_cells {u_apb_slave/prdata* u_apb_slave/pslverr*}]
# The held response does not change while it is taken, so hold is not checked.
set_false_path -hold \
    -from [get_cells {u_config/response_*}] -to [get_cells {u_apb_slave/prdata* u_apb_slave/pslverr*}]
