# ==============================================================================
# global_place.tcl
# Sector cells set down after global placement
# ==============================================================================

source $::env(CLCT_FLOW_DIR)/clct_sector/reset_sync.tcl
