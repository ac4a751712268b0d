# ==============================================================================
# spare_cells.tcl
# Sector spare cells on a 4 x 6 grid
# ==============================================================================

source $::env(CLCT_FLOW_DIR)/common/spare_cells.tcl

# One group in the middle of each cell of a 4 x 6 grid over the outline, a
# pitch of about 139 um both ways, so that no point of the core lies more
# than about 100 um from a group (Floorplan, section 12).
set die [[ord::get_db_block] getDieArea]
set width  [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set columns 4
set rows    6

set points {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        lappend points [expr {$width * ($column + 0.5) / $columns}] [expr {$height * ($row + 0.5) / $rows}]
    }
}
spare_groups $points clk
