# ==============================================================================
# synth.tcl
# gatesyn script for one level of the block
# ==============================================================================

set options [dict merge {params {} libs {} lefs {} blackboxes {} effort high threads 8} $argv]
foreach key {top out sdc rtl} {
    if {![dict exists $options $key]} {
        error "synth.tcl: missing $key"
    }
}
set top    [dict get $options top]
set out    [dict get $options out]
set cells  $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set kit    $env(FLOW_HOME)/platforms/sky130hd
file mkdir $out

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The slow corner sets the time unit, so it is read first and macros last.
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [dict get $options libs] {
    read_liberty $lib
}
read_lef $kit/lef/sky130_fd_sc_hd.tlef
read_lef $kit/lef/sky130_fd_sc_hd_merged.lef
foreach lef [dict get $options lefs] {
    read_lef $lef
}

# Scan and enable flops are barred so that every register maps to a plain
# flop with a scan twin of the same drive; the swap after floorplan relies on
# it. The rest is the platform's list.
set_dont_use {
    sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__probe*
    sky130_fd_sc_hd__lpflow_*
}

set_thread_count [dict get $options threads]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set read_options [list -top $top]
foreach assignment [dict get $options params] {
    lappend read_options -parameter $assignment
}
# Hardened partitions stay instances, timed by their own views.
foreach module [dict get $options blackboxes] {
    lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}[dict get $options rtl]

# Units keep their names for timing reports, equivalence and the scan order.
set_keep_hierarchy -all

# Registers pair one to one with the RTL, constant and equal ones included,
# and store the RTL's polarity, so that the sign-off rtl check and the
# equivalence proof can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# ------------------------------------------------------------------------------
# Constraints and build
# ------------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Synthesis builds for 5% more late delay than sign-off, which leaves room for
# what placement, the clock tree and routing take from the paths.
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

synthesize -effort [dict get $options effort] -stages $out/stages

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_netlist $out/$top.v
write_register_record $out/$top.registers.tsv
report_results           > $out/results.txt
report_cell_usage        > $out/cells.txt
report_cell_usage -flat  > $out/cells_flat.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20  > $out/paths.txt
