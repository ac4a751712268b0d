# ==============================================================================
# write_views.tcl
# Abstract and one corner's timing view of a partition
# ==============================================================================

# One corner a session: with several loaded, every view takes the slow
# corner's clock-to-output.
set name   $::env(CLCT_LEVEL)
set corner $::env(CLCT_CORNER)
set views  $::env(CLCT_VIEWS)

read_db $::env(CLCT_ODB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib

set ::env(CLCT_SDC_MODE) func
set ::env(CLCT_SDC_NO_DRIVERS) 1
read_sdc $::env(CLCT_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${name}_$corner $views/${name}_$corner.lib
if {$corner eq "ss_100C_1v60"} {
    write_abstract_lef -bloat_occupied_layers $views/$name.lef
}
