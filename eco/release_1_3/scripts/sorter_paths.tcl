# ==============================================================================
# sorter_paths.tcl : worst path into the sorter's registers
# ==============================================================================

# One session of CLCT_MODE at CLCT_CORNER on a routed top, with its hand-off
# SPEF of the corner's extraction; setup at ss, hold at ff. The endpoints are
# the data pins of every register of u_sorter.

read_db $::env(CLCT_ODB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$::env(CLCT_CORNER).lib
foreach lib $::env(CLCT_EXTRA_LIBS) {
    read_liberty $lib
}
set ::env(CLCT_SDC_MODE) $::env(CLCT_MODE)
set ::clock_tree_built 1
read_sdc $::env(CLCT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLCT_SPEF)

set check [expr {[string match ss_* $::env(CLCT_CORNER)] ? "max" : "min"}]
set pins [get_pins -quiet u_sorter/*/D]
if {[llength $pins] < 53} {
    puts "sorter_paths: FAIL, [llength $pins] sorter registers found"
    exit 1
}
report_checks -path_delay $check -to $pins -format full_clock_expanded > $::env(CLCT_REPORT)
set path [lindex [find_timing_paths -to $pins -path_delay $check -group_path_count 1] 0]
puts [format "sorter_paths: %s %s %s, worst slack %.3f ns at %s" $::env(CLCT_MODE) $::env(CLCT_CORNER) \
    [expr {$check eq "max" ? "setup" : "hold"}] [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
