# ==============================================================================
# write_views.tcl
# Hand-off views of the routed top at one corner
# ==============================================================================

# As for the partition, one corner a session. The SRAM's typical view and the
# partition's view of the same corner are read with the cells.
set corner $::env(CLCT_CORNER)
set views  $::env(CLCT_VIEWS)

read_db $::env(CLCT_ODB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib $::env(CLCT_EXTRA_LIBS) {
    read_liberty $lib
}

set extremes [dict create ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min]
set extreme  [dict get $extremes $corner]
set rules    $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$extreme.calibre

extract_parasitics -ext_model_file $rules
write_spef $views/clct_$extreme.spef
read_spef $views/clct_$extreme.spef

set ::env(CLCT_SDC_MODE) func
set ::env(CLCT_SDC_NO_DRIVERS) 1
set ::clock_tree_built 1
read_sdc $::env(CLCT_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name clct_$corner $views/clct_$corner.lib
report_checks -path_delay min_max -format end -group_path_count 1
