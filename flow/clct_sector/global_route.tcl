# ==============================================================================
# global_route.tcl
# Sector partition routing capacity by layer
# ==============================================================================

source $::env(CLCT_FLOW_DIR)/common/place_padding.tcl

# Share of each layer's tracks held back from the global router. The lower
# layers carry the cell pins and rails and get more, so that the detailed
# router finds room to reach the pins. Set here rather than at the floorplan,
# because the placer would read them too and inflate the cells.
set_global_routing_layer_adjustment met1 0.60
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.20
set_global_routing_layer_adjustment met4 0.15
