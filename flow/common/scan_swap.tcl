# ==============================================================================
# scan_swap.tcl
# Replace every flip-flop by its scan twin
# ==============================================================================

# Each sky130_fd_sc_hd__df* or edf* flop becomes the s-prefixed cell of the
# same drive, under the same name and on the same nets. SCE joins the scan
# enable port and SCD stays open until the chains are stitched after the
# first global placement. OpenROAD's own scan insertion lets a chain change
# clocks, so the swap and the stitching are done on the database.

set block  [ord::get_db_block]
set db     [ord::get_db]
set enable_port $::env(CLCT_SCAN_ENABLE)

set enable_term [$block findBTerm $enable_port]
if {$enable_term eq "NULL"} {
    utl::error FLW 901 "scan_swap: no port $enable_port"
}
set enable_net [$enable_term getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $enable_port]
    $enable_term connect $enable_net
}

# ------------------------------------------------------------------------------
# Flops and their twins
# ------------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(e?df\w+)$} $master -> base]} {
        continue
    }
    set twin [$db findMaster "sky130_fd_sc_hd__s$base"]
    if {$twin eq "NULL"} {
        utl::error FLW 902 "scan_swap: $master has no scan twin"
    }
    lappend flops [list $inst $twin]
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

set swapped 0
foreach pair $flops {
    lassign $pair inst twin
    set name [$inst getName]

    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    set dont_touch [$inst isDoNotTouch]

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $enable_net
    $scan setDoNotTouch $dont_touch
    incr swapped
}

utl::info FLW 903 "scan_swap: $swapped flops replaced by scan flops"

# Exceptions that named a replaced flop went with it, so the constraints are
# read again for the new instances. Before the clock tree this only repeats
# the first reading.
read_sdc $::env(CLCT_SDC)
