# ==============================================================================
# fix_placed.tcl
# Spare gates and the reset synchronizer fixed after legalizing
# ==============================================================================

# The spare gates (spare_*, kept from the repairs) and the partition's reset
# synchronizer (u_reset_sync) were set down by the global placement hook and
# legalized with the other cells. They are fixed now, so that the clock
# tree and the repairs leave them where the floorplan wants them. The spare
# flops stay movable for the tree builder.
set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {([string match spare_* $name] && [$inst isDoNotTouch]) || [string match u_reset_sync/* $name]} {
        $inst setPlacementStatus FIRM
        incr fixed
    }
}
utl::info FLW 955 "fix_placed: $fixed spare gates and synchronizer cells fixed"
