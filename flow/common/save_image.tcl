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

save_image -width $::env(CLCT_IMAGE_WIDTH) $::env(CLCT_IMAGE)
