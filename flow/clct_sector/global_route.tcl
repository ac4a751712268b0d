# ==============================================================================
# global_route.tcl
# Sector partition routing capacity by layer
# ==============================================================================

source $::env(CLCT_FLOW_DIR)/clct_sector/place_padding.tcl

# Share of each layer's tracks held back from the global router. The lower
# layers carry the cell pins and rails and get more, so that the detailed
# router finds room to reach the pins. Set here rather than at the floorplan,
# because the placer would read them too and inflate the cells. Each share
# lets the global router use the tracks that the detailed routes of run 6,
# which ended clean, took in the busiest 1% of gcells: 48% of met1, 76% of
# met2, 71% of met3 and 80% of met4.
set_global_routing_layer_adjustment met1 0.50
set_global_routing_layer_adjustment met2 0.24
set_global_routing_layer_adjustment met3 0.20
set_global_routing_layer_adjustment met4 0.15

