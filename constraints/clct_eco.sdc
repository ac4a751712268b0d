# ==============================================================================
# clct_eco.sdc
# Constraints that the top's routed repair adds to those of clct.sdc
# ==============================================================================

# The partition's output budgets let the top's side of a path out of a
# partition hold its data until 0.20 ns after the mean clock arrival at the
# copy's registers (a minimum output delay of -0.15 ns), while the
# partition's outputs change about 0.3 ns after that mean at ff_n40C_1v95
# (0.296 ns at u_sector0's sec_segment[4] in the flat timing of trial 27a).
# The repair's hold check alone would so leave the budget about 0.1 ns less
# margin than the check itself. These paths are held 0.15 ns above their
# hold check here, so that the repair's hold margin of 0.10 ns also keeps
# the budget's margin of 0.10 ns. The sign-off modes time them on the hold
# check alone, and the project's budget step holds them to the budgets in
# flat timing.
set_min_delay 0.15 -through [get_pins {u_sector*/sec_segment* u_sector*/sec_scan_out*}]
