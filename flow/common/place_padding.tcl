# ==============================================================================
# place_padding.tcl
# Placement padding around tie cells
# ==============================================================================

# conb_1 abutting some cells (o21ai_0, and3_1) breaks the npc.2 rule, so each
# tie cell keeps one site clear on both sides. The padding lives in the
# session, so every placement step sources this file.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
