# ==============================================================================
# partition_clock.tcl
# The partitions' clock pins on a balanced branch of their own
# ==============================================================================

# Sourced by the tree's repair hook once the constraints are read against the
# built tree, before any repair.
#
# The tree builder takes the four partitions' clock pins as sinks of the one
# tree, with the insertion delay of their timing views, and hangs each on
# whatever branch its clustering gives, so their arrivals follow the
# placement of the top's registers around them. Their level against the
# top's registers also sets the partition budgets: a segment output leaves
# the top 10.2 ns to the sorter, counted from the mean clock arrival at that
# copy's registers.
#
# So the pins are taken off the tree here, the branches left without a load
# are removed, and an H-shaped branch of clock buffers is built from the
# root's output along the channel south of the partitions: a chain at the
# middle of the four pins, one buffer at the middle of each pair, and from
# it one wire to each pin. The branch is symmetric, so the pins arrive
# together. Head stages are added to the chain until the pins come within
# half a stage of CLCT_PARTITION_CLOCK_OFFSET before the mean arrival at the
# top's own registers (flow/clct/config.mk).

set block [ord::get_db_block]
set db    [ord::get_db]
set offset $::env(CLCT_PARTITION_CLOCK_OFFSET)
set buffer_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set stage_master  [$db findMaster sky130_fd_sc_hd__clkbuf_4]

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

proc pc_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc pc_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    expr {$loads + [llength [$net getBTerms]]}
}

# Mean late arrival of the rising clock at the top's own register clock pins
# of clk, and the arrival at each partition clock pin
proc pc_top_mean {sectors} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        set owner [get_name [get_property $pin instance]]
        if {$owner in $sectors} {
            continue
        }
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk"} {
            continue
        }
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    if {!$count} {
        error "partition_clock: no register of clk found"
    }
    expr {$sum / $count}
}

proc pc_pin_arrivals {sectors} {
    lmap sector $sectors { get_property [get_pins $sector/clk] arrival_max_rise }
}

proc pc_report {label sectors} {
    set top [pc_top_mean $sectors]
    set arrivals [pc_pin_arrivals $sectors]
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    utl::info FLW 956 [format "partition_clock: %s: top registers' mean %.3f ns, partition pins %s, spread %.3f ns" \
        $label $top [join [lmap value $arrivals { format %.3f $value }] " "] $spread]
    list $top $arrivals
}

proc pc_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "partition_clock: [$inst getName] has no output"
}

proc pc_place {inst x y} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# A clock buffer of the branch, driving a new net
proc pc_buffer {master name input x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [pc_output $inst] connect $output
    pc_place $inst $x $y
    list $inst $output
}

# ------------------------------------------------------------------------------
# Pins and root
# ------------------------------------------------------------------------------

set sectors {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "clct_sector"} {
        lappend sectors [$inst getName]
    }
}
set sectors [lsort $sectors]
if {[llength $sectors] != 4} {
    error "partition_clock: [llength $sectors] partitions, not 4"
}

set before [pc_report "tree as built" $sectors]

# The root: the one cell on the clock port's net. The branch starts at its
# output, through an inverter beside it where the root inverts.
set root ""
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        if {$root ne ""} {
            error "partition_clock: the clock port drives more than one cell"
        }
        set root [$iterm getInst]
    }
}
set root_net [[pc_output $root] getNet]
set root_master [[$root getMaster] getName]
if {[string match *clkinv* $root_master]} {
    set polarity_master [$db findMaster sky130_fd_sc_hd__clkinv_4]
} elseif {[string match *clkbuf* $root_master]} {
    set polarity_master ""
} else {
    error "partition_clock: the tree's root [$root getName] is $root_master, neither a clock buffer nor a clock inverter"
}

# ------------------------------------------------------------------------------
# Pins off the tree, and the branches left without a load removed
# ------------------------------------------------------------------------------

set pins {}
set emptied {}
foreach sector $sectors {
    set pin [[$block findInst $sector] findITerm clk]
    lappend pins $pin
    set name [[$pin getNet] getName]
    if {$name ni $emptied} {
        lappend emptied $name
    }
    $pin disconnect
}
set removed 0
while {[llength $emptied]} {
    set net [$block findNet [lindex $emptied 0]]
    set emptied [lrange $emptied 1 end]
    if {$net eq "NULL" || [pc_loads $net] || $net eq $root_net} {
        continue
    }
    set driver [pc_driver $net]
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    if {![string match "sky130_fd_sc_hd__clk*" [[$inst getMaster] getName]]} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {[$input getName] ni $emptied} {
        lappend emptied [$input getName]
    }
}

# ------------------------------------------------------------------------------
# The branch
# ------------------------------------------------------------------------------

# Pin positions, west to east
set places {}
foreach pin $pins {
    set box [$pin getBBox]
    lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] $pin]
}
set places [lsort -integer -index 0 $places]
set pin_y [lindex $places 0 1]
set y [expr {$pin_y - 12000}]
set west_x [expr {([lindex $places 0 0] + [lindex $places 1 0]) / 2}]
set east_x [expr {([lindex $places 2 0] + [lindex $places 3 0]) / 2}]
set middle_x [expr {($west_x + $east_x) / 2}]

# The middle buffer drives both halves; each half's buffer drives its pair.
set branch {}
set source_net $root_net
if {$polarity_master ne ""} {
    set root_box [$root getBBox]
    lassign [pc_buffer $polarity_master partition_clock_polarity $root_net [$root_box xMax] [$root_box yMin]] \
        polarity source_net
    lappend branch $polarity
}
lassign [pc_buffer $buffer_master partition_clock_middle $source_net $middle_x $y] middle middle_net
lassign [pc_buffer $buffer_master partition_clock_west $middle_net $west_x $y] west west_net
lassign [pc_buffer $buffer_master partition_clock_east $middle_net $east_x $y] east east_net
[lindex $places 0 2] connect $west_net
[lindex $places 1 2] connect $west_net
[lindex $places 2 2] connect $east_net
[lindex $places 3 2] connect $east_net
lappend branch $middle $west $east

proc pc_settle {} {
    detailed_placement
    estimate_parasitics -placement
}
pc_settle

# Head stages between the branch's source and the middle buffer, placed beside
# the middle buffer, until the pins come within half a stage of their aim.
# A stage is taken as 0.3 ns until one has been measured.
set stages 0
set step 0.3
while {1} {
    lassign [pc_report "branch with $stages head stages" $sectors] top arrivals
    set aim [expr {$top - $offset}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / 4.0}]
    set short [expr {$aim - $mean}]
    if {$short < $step / 2.0} {
        break
    }
    if {$stages >= 10} {
        error [format "partition_clock: ten head stages and the pins still arrive %.3f ns early" $short]
    }
    incr stages
    set input [[$middle findITerm A] getNet]
    lassign [pc_buffer $stage_master partition_clock_head_$stages $input \
        [expr {$middle_x - 8000 * $stages}] [expr {$y - 3000}]] head head_net
    [$middle findITerm A] disconnect
    [$middle findITerm A] connect $head_net
    lappend branch $head
    pc_settle
    set step [expr {[tcl::mathop::+ {*}[pc_pin_arrivals $sectors]] / 4.0 - $mean}]
    if {$step <= 0.0} {
        error "partition_clock: a head stage made the pins no later"
    }
}
if {$short < -$step / 2.0} {
    utl::warn FLW 957 [format "partition_clock: the pins arrive %.3f ns after their aim" [expr {-$short}]]
}

# The branch's cells and nets are kept from every later repair.
foreach inst $branch {
    $inst setDoNotTouch 1
    [[pc_output $inst] getNet] setDoNotTouch 1
}
utl::info FLW 958 [format "partition_clock: %d cells removed from the tree, a branch of %d cells built, aim %.3f ns" \
    $removed [llength $branch] $aim]
