# ==============================================================================
# pdn_corridor.tcl
# Frees the anode corridor once the grid is built
# ==============================================================================

foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "met5"} {
        odb::dbObstruction_destroy $obstruction
    }
}
