# ==============================================================================
# place_padding.tcl
# Sector placement padding by unit
# ==============================================================================

source $::env(CLCT_FLOW_DIR)/common/place_padding.tcl

# The enumerator's rank compare and the peak finders beside the strip pins
# left most of the global router's overflow at the outline of run 10 (1,534
# gcell edges), on their own nets, with the enumerator packed to 58 to 68%.
# With one site on each side of their cells (run 11) the overflow that was
# left lay in the middle of the enumerator, at 44 to 56% of cells, and in the
# lowest rows, where the strip registers and their input buffers stood at 59
# to 67%. The enumerator, the peak finders, the strip registers and their
# input buffers, which hold repair makes into delay cells, get two sites on
# each side. With one on the peak finders and the strip cells (runs 13 to
# 15) the lowest rows stood at 52 to 64% and the last overflow lay there.
# With the straps' columns kept free of cells (strap_blockage.tcl), the one
# edge left over lay in the middle of the enumerator, on the vertical
# layers (trial 16c); with three sites on each side of the enumerator's
# cells none was left (trial 16d).
set_placement_padding -instances [get_cells u_enumerator/*] -left 3 -right 3
set_placement_padding -instances [get_cells layer*u_peak_finder/*] -left 2 -right 2
foreach pattern {strip* input*} {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells]} {
        set_placement_padding -instances $cells -left 2 -right 2
    }
}
