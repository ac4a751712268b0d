# ==============================================================================
# write_routed_views.tcl
# Hand-off views of a routed partition at one corner and mode
# ==============================================================================

# One corner a session: with several loaded, every view takes the slow
# corner's clock-to-output, which hides hold misses at the top. Each mode
# gets a session of its own too, since the constraints' case analysis decides
# which arcs the view holds.
set name   $::env(CLCT_LEVEL)
set corner $::env(CLCT_CORNER)
set mode   $::env(CLCT_VIEW_MODE)
set views  $::env(CLCT_VIEWS)
set view   $::env(CLCT_VIEW_NAME)

read_db $::env(CLCT_ODB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Each corner takes the kit's extraction rules of its own side: maximum RC
# with the slow cells, minimum with the fast ones. The functional view's
# session extracts, and the other modes read its SPEF.
set extremes [dict create ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min]
set extreme  [dict get $extremes $corner]
set spef     $::env(CLCT_SPEF_DIR)/${name}_$extreme.spef

if {$mode eq "func"} {
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$extreme.calibre
    extract_parasitics -ext_model_file $rules
    write_spef $spef
}
read_spef $spef

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------

# The constraints are read without their drivers, which the model would
# count into every arc, and against the built tree. In func the scan controls
# are held at 0, in shift at 1, and in flow they stay free, so that the
# top's layout sees the arcs of both modes.
set ::env(CLCT_SDC_MODE) $mode
set ::env(CLCT_SDC_NO_DRIVERS) 1
set ::clock_tree_built 1
read_sdc $::env(CLCT_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $view $views/$view.lib
