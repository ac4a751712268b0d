# ==============================================================================
# post_global_route.tcl
# Sector repairs and antenna repair on the global routes
# ==============================================================================

source $::env(CLCT_FLOW_DIR)/common/global_route_repair.tcl
source $::env(CLCT_FLOW_DIR)/common/antenna_repair.tcl
