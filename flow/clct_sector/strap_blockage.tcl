# ==============================================================================
# strap_blockage.tcl
# Placement blockages along the sector's met4 supply straps
# ==============================================================================

# The via stacks that join each met4 strap to the met1 rails take met2 and
# met3 room in the gcells that hold the strap, and the horizontal gcell
# edges of those columns had 11 to 14 tracks of adjusted capacity. Of the
# 8 edges over at the end of the global route of run 15, 7 lay on such
# edges over the enumerator, and 5 of 8 on a rebuild of the same commit
# (trial 16, base). No cell is placed within clearance_um of a strap, so
# that the pins in those columns, and the nets that end on them, move to
# columns with their full capacity. Half a gcell (3.45 um) on each side
# left no horizontal edge over in trial 16c, where 1.84 um left one.
# The blockages follow the straps that the grid drew and run the full
# height of the core. They are soft, because the taps, placed before the
# grid, lie under the straps and stay there.

set clearance_um 3.45
set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set clear  [expr {round($clearance_um * $dbu)}]
set core   [$block getCoreArea]

set count 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { continue }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} { continue }
            if {[[$box getTechLayer] getName] ne "met4"} { continue }
            # Straps only: taller than wide
            if {[$box getDY] <= [$box getDX]} { continue }
            set x1 [expr {max([$box xMin] - $clear, [$core xMin])}]
            set x2 [expr {min([$box xMax] + $clear, [$core xMax])}]
            # Soft: the taps, placed before the grid, stay where they are.
            set blockage [odb::dbBlockage_create $block $x1 [$core yMin] $x2 [$core yMax]]
            $blockage setSoft
            incr count
        }
    }
}
puts "strap_blockage: $count soft placement blockages, [format %.2f $clearance_um] um each side of the met4 straps"
if {$count == 0} {
    error "strap_blockage: no met4 strap found"
}
