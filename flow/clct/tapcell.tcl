# ==============================================================================
# tapcell.tcl
# Taps, with rows cut clear of the macros
# ==============================================================================

# Rows stop short of every macro by the halo, which keeps the cells off the
# macros' pins without closing the 20 um partition channels.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
    -halo_width_x $halo_x -halo_width_y $halo_y
