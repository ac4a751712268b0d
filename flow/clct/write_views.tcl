# ==============================================================================
# write_views.tcl
# Hand-off views of the routed top at one corner and mode
# ==============================================================================

# As for the partition, one corner and one mode a session. The SRAM's
# typical view and the partition's view of the same corner and mode are read
# with the cells.
set corner $::env(CLCT_CORNER)
set mode   $::env(CLCT_VIEW_MODE)
set views  $::env(CLCT_VIEWS)
set view   $::env(CLCT_VIEW_NAME)

read_db $::env(CLCT_ODB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib $::env(CLCT_EXTRA_LIBS) {
    read_liberty $lib
}

# The functional view's session extracts, and the shift view's reads its SPEF.
set extremes [dict create ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min]
set extreme  [dict get $extremes $corner]
set spef     $views/clct_$extreme.spef

if {$mode eq "func"} {
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$extreme.calibre
    extract_parasitics -ext_model_file $rules
    write_spef $spef
}
read_spef $spef

set ::env(CLCT_SDC_MODE) $mode
set ::env(CLCT_SDC_NO_DRIVERS) 1
set ::clock_tree_built 1
read_sdc $::env(CLCT_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $view $views/$view.lib
report_checks -path_delay min_max -format end -group_path_count 1
