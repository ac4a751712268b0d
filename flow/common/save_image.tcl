# ==============================================================================
# save_image.tcl : picture of a placed or routed level
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(CLCT_EXTRA_LEFS) {
    read_lef $lef
}
read_def $::env(CLCT_DEF)

set area {}
if {[info exists ::env(CLCT_IMAGE_AREA)]} {
    set area [list -area $::env(CLCT_IMAGE_AREA)]
}
save_image {*}$area -width $::env(CLCT_IMAGE_WIDTH) $::env(CLCT_IMAGE)
