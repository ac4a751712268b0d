# ==============================================================================
# scan_stitch.tcl
# Scan chains stitched by placement, one clock domain each
# ==============================================================================

# CLCT_SCAN_CHAINS lists the chains as {scan_in scan_out clock_port}. The
# flops of each clock port are split by x into as many columns as that port
# has chains. A chain runs down the west half of its column and back up the
# east half in bands of rows, so it starts and ends near the north edge
# where its pins are. Falling-edge flops lead their chain. A synchronizer's
# first stage (CLCT_SCAN_SYNC_FIRST) is followed by its second stage, so its
# output never leaves the synchronizer and no chain ends on it.

set block [ord::get_db_block]
set chain_specs $::env(CLCT_SCAN_CHAINS)
set sync_pattern $::env(CLCT_SCAN_SYNC_FIRST)

# ------------------------------------------------------------------------------
# First placement
# ------------------------------------------------------------------------------

# The flow skips its placement without pins when every pin is fixed, so the
# rough placement that the chain order needs is made here.
set placed 0
set movable 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && ![$inst isFixed]} {
        incr movable
        if {[$inst isPlaced]} {
            incr placed
        }
    }
}
if {$placed < $movable / 2} {
    global_placement -skip_io -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The clock port behind a clock pin, through buffers, inverters and clock
# gates, and whether the clock arrives inverted, or nothing if none is found.
proc clock_source {pin} {
    set net [$pin getNet]
    set inverted 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inverted]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {dlclkp} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?buf} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {__(clk)?inv} $master]} {
            set net [[$inst findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } else {
            break
        }
    }
    return {}
}

proc q_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 911 "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Removes the tie cells and buffers that drove a scan output in the RTL, once
# nothing reads their nets.
proc remove_unread_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > 0} {
            return
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            return
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set next NULL
        if {[regexp {__conb_} $master]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                    return
                }
            }
        } elseif {[regexp {__buf_} $master]} {
            set next [[$inst findITerm A] getNet]
        } else {
            return
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

# Boustrophedon order of flops within one half column: bands of rows taken
# from north to south (down) or south to north (up), alternating direction.
# A band of height h holds about density x width x h flops, so the hops along
# a band and across it are shortest together where h = sqrt(3 / density).
proc band_order {flops direction} {
    if {![llength $flops]} {
        return {}
    }
    set xs {}
    set ys {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        lappend xs [ord::dbu_to_microns $x]
        lappend ys [ord::dbu_to_microns $y]
    }
    set width  [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set rows   [expr {max(1, round(sqrt(3.0 * $width * $height / [llength $flops]) / 2.72))}]
    set band_height [expr {$rows * 2.72}]

    set keyed {}
    foreach flop $flops x $xs y $ys {
        set band [expr {int(floor($y / $band_height))}]
        if {$direction eq "down"} {
            set band [expr {-$band}]
        }
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $flop]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# ------------------------------------------------------------------------------
# Flops by clock port
# ------------------------------------------------------------------------------

set domains [dict create]
set followers [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set source [clock_source [$inst findITerm CLK]]
    if {![llength $source]} {
        utl::error FLW 912 "scan_stitch: no clock port found behind [$inst getName]"
    }
    lassign $source port inverted
    set falling [expr {[regexp {__s?e?df[rsb]*[bt]?n_} [[$inst getMaster] getName]] ^ $inverted}]
    dict lappend domains $port [list $inst $falling]

    if {[string match $sync_pattern [$inst getName]]} {
        set readers {}
        foreach iterm [[q_net $inst] getITerms] {
            if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
                lappend readers [$iterm getInst]
            }
        }
        if {[llength $readers] != 1} {
            utl::error FLW 913 "scan_stitch: synchronizer stage [$inst getName] feeds [llength $readers] flops"
        }
        dict set followers [lindex $readers 0] $inst
    }
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chain_index 0
set stitched 0
foreach port [dict keys $domains] {
    set specs {}
    foreach spec $chain_specs {
        if {[lindex $spec 2] eq $port} {
            lappend specs $spec
        }
    }
    if {![llength $specs]} {
        utl::error FLW 914 "scan_stitch: no chain is given for clock port $port"
    }

    # Leaders: every flop that is not a synchronizer's later stage.
    set leaders {}
    set first_of [dict create]
    foreach entry [dict get $domains $port] {
        lassign $entry inst falling
        if {[dict exists $followers $inst]} {
            dict set first_of [dict get $followers $inst] $inst
            continue
        }
        lassign [$inst getLocation] x y
        lappend leaders [list $x $inst $falling]
    }
    set leaders [lsort -integer -index 0 $leaders]

    set columns [llength $specs]
    set size [expr {double([llength $leaders]) / $columns}]
    for {set column 0} {$column < $columns} {incr column} {
        lassign [lindex $specs $column] scan_in scan_out
        set first [expr {int(round($column * $size))}]
        set last  [expr {int(round(($column + 1) * $size)) - 1}]
        set members [lrange $leaders $first $last]

        set half [expr {[llength $members] / 2}]
        set west {}
        set east {}
        set leading {}
        set index 0
        foreach member $members {
            lassign $member x inst falling
            if {$falling} {
                lappend leading $inst
            } elseif {$index < $half} {
                lappend west $inst
            } else {
                lappend east $inst
            }
            incr index
        }
        set order [concat $leading [band_order $west down] [band_order $east up]]

        # Each synchronizer's first stage takes its second stage behind it.
        set chain {}
        foreach inst $order {
            lappend chain $inst
            if {[dict exists $first_of $inst]} {
                lappend chain [dict get $first_of $inst]
            }
        }

        set previous [port_net $scan_in]
        foreach inst $chain {
            [$inst findITerm SCD] connect $previous
            set previous [q_net $inst]
            puts $report "$chain_index [$inst getName]"
        }

        set out_term [$block findBTerm $scan_out]
        set old_net [$out_term getNet]
        if {$old_net ne "NULL"} {
            $out_term disconnect
            remove_unread_drivers $old_net
        }
        $out_term connect $previous

        utl::info FLW 915 "scan_stitch: chain $chain_index ($scan_in to $scan_out, $port) has [llength $chain] flops"
        incr stitched [llength $chain]
        incr chain_index
    }
}
close $report

utl::info FLW 916 "scan_stitch: $stitched flops in $chain_index chains"
