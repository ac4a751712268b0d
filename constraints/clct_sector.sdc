# ==============================================================================
# clct_sector.sdc
# Sector partition timing, functional and scan shift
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
    error "clct_sector.sdc: unknown mode $mode"
}

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

set period [expr {$mode eq "shift" ? 40.0 : 12.475}]

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.37 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan shift and the reset bypass are off in func and on in shift. In flow
# both stay free and get port delays below.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports sec_scan_en]
    set_case_analysis 0 [get_ports sec_test_mode]
}
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports sec_scan_en]
    set_case_analysis 1 [get_ports sec_test_mode]
}

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

# A partition's timing views are written without drivers, which would
# otherwise be counted into every arc of the view.
if {![info exists ::env(CLCT_SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Strip bus, south edge: pedestal register of the top
set strip_ports [get_ports {sec_strip[*] sec_beat}]
set_input_delay {*}$outside -max 5.0 $strip_ports
set_input_delay {*}$outside -min 0.0 $strip_ports

# Configuration, north edge: configuration station of the top
set config_ports [get_ports {sec_threshold[*] sec_chi2_cut[*] sec_enable sec_index[*]}]
set_input_delay {*}$outside -max 5.0 $config_ports
set_input_delay {*}$outside -min 0.0 $config_ports

# Segment, north edge: sorter and SEC-DED write register of the top. The
# top's rank of four segments takes most of the period, and its shortest
# paths need the segment held a little after the clock (Floorplan,
# section 4).
set segment_ports [get_ports {sec_segment[*]}]
set_output_delay {*}$outside -max 10.2 $segment_ports
set_output_delay {*}$outside -min -0.15 $segment_ports

# Scan chains, north edge: half the period on each side
set scan_budget [expr {0.5 * $period}]
set_input_delay  {*}$outside -max $scan_budget [get_ports {sec_scan_in[*]}]
set_input_delay  {*}$outside -min 0.0          [get_ports {sec_scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {sec_scan_out[*]}]
set_output_delay {*}$outside -min 0.0          [get_ports {sec_scan_out[*]}]

if {$mode eq "flow"} {
    set control_ports [get_ports {sec_scan_en sec_test_mode}]
    set_input_delay {*}$outside -max 5.0 $control_ports
    set_input_delay {*}$outside -min 0.0 $control_ports
}

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------

set_input_delay {*}$outside 0.0 [get_ports rst_n]

# rst_n is asserted asynchronously and released through the sector's own
# synchronizer, so its arrival is bounded rather than timed to clk. In shift
# the bypass carries it to every flop within the same bound.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports rst_n]

# A removal check against an asynchronous assertion has no meaning, since the
# release is timed by the synchronizer's own flops.
set_false_path -hold -from [get_ports rst_n]
