# ==============================================================================
# global_place.tcl
# Sector cells fixed after global placement
# ==============================================================================

source $::env(CLCT_FLOW_DIR)/clct_sector/reset_sync.tcl
source $::env(CLCT_FLOW_DIR)/clct_sector/spare_cells.tcl
