# ==============================================================================
# write_abstract.tcl
# Abstract of a routed partition with antenna values
# ==============================================================================

set name  $::env(CLCT_LEVEL)
set views $::env(CLCT_VIEWS)

read_db $::env(CLCT_ODB)
write_abstract_lef -bloat_occupied_layers $views/$name.abstract.lef

# ------------------------------------------------------------------------------
# Antenna values
# ------------------------------------------------------------------------------

# A pin of the abstract without antenna values looks harmless to the top's
# antenna check. Such an input gets the gate area that its net reaches inside
# the partition, and such an output the diffusion area of its driver, both
# from the cells' LEF values.
set block [ord::get_db_block]
set antenna [dict create]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set gate 0.0
    set diffusion 0.0
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        if {[$iterm isInputSignal] && [$mterm hasDefaultAntennaModel]} {
            foreach area [[$mterm getDefaultAntennaModel] getGateArea] {
                set gate [expr {$gate + [lindex $area 0]}]
            }
        }
        if {[$iterm isOutputSignal]} {
            foreach area [$mterm getDiffArea] {
                set diffusion [expr {$diffusion + [lindex $area 0]}]
            }
        }
    }
    dict set antenna [$bterm getName] [list $gate $diffusion]
}

set source [open $views/$name.abstract.lef]
set lines [split [read -nonewline $source] \n]
close $source

# Values that the abstract already states for a pin are kept.
set stated [dict create]
set pin ""
foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        continue
    }
    if {[regexp {^\s*(ANTENNAGATEAREA|ANTENNADIFFAREA)\s} $line -> kind]} {
        dict lappend stated $pin $kind
    }
}

set target [open $views/$name.lef w]
set added 0
foreach line $lines {
    puts $target $line
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        continue
    }
    if {![regexp {^\s*DIRECTION\s} $line] || ![dict exists $antenna $pin]} {
        continue
    }
    set kinds [expr {[dict exists $stated $pin] ? [dict get $stated $pin] : {}}]
    lassign [dict get $antenna $pin] gate diffusion
    if {$gate > 0 && "ANTENNAGATEAREA" ni $kinds} {
        puts $target "    ANTENNAGATEAREA [format %.4f $gate] ;"
        incr added
    }
    if {$diffusion > 0 && "ANTENNADIFFAREA" ni $kinds} {
        puts $target "    ANTENNADIFFAREA [format %.4f $diffusion] ;"
        incr added
    }
}
close $target
file delete $views/$name.abstract.lef
utl::info FLW 941 "write_abstract: [dict size $stated] of [dict size $antenna] signal pins carry\
    antenna values of the abstract, $added values added"
