# ==============================================================================
# clock_skew.tcl
# Clock arrivals at the top's port registers and partition pins
# ==============================================================================

set corner $::env(CLCT_CORNER)
set limit  $::env(CLCT_SKEW_LIMIT)

read_db $::env(CLCT_ODB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib $::env(CLCT_EXTRA_LIBS) {
    read_liberty $lib
}
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Bad input for the self-test
# ------------------------------------------------------------------------------

# A delay cell is put in front of u_sector3's clock pin, in memory only,
# which must part that pin from the other three by far more than the limit.
if {[info exists ::env(CLCT_SKEW_SELFTEST)] && $::env(CLCT_SKEW_SELFTEST)} {
    set pin [$block findITerm u_sector3/clk]
    set net [$pin getNet]
    # The partitions' clock branch is kept from repairs by dont_touch, which
    # also bars the pin from being taken off its net.
    $net setDoNotTouch 0
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1] selftest_delay]
    set late [odb::dbNet_create $block selftest_clock]
    $pin disconnect
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $late
    $pin connect $late
    set box [$pin getBBox]
    $delay setLocation [$box xMin] [$box yMin]
    $delay setPlacementStatus PLACED
    global_connect
    puts "clock_skew: self-test, a delay cell put in front of u_sector3/clk"
}

# The hand-off extraction, or the kit's maximum rules where none is given
if {$::env(CLCT_SPEF) ne ""} {
    read_spef $::env(CLCT_SPEF)
} else {
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
    write_spef $::env(CLCT_REPORTS)/extracted.spef
    read_spef $::env(CLCT_REPORTS)/extracted.spef
}

set ::env(CLCT_SDC_MODE) func
set ::clock_tree_built 1
read_sdc $::env(CLCT_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Register clock pins
# ------------------------------------------------------------------------------

# The late arrival of the rising clock at each pin, with the derates of the
# constraints. The spread of arrivals is taken rather than the timer's clock
# skew report, which pairs a late launch with an early capture.
proc arrival {pin} {
    get_property $pin arrival_max_rise
}

proc clock_name {pin} {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        return ""
    }
    get_name [lindex $clocks 0]
}

proc clock_pin {instance} {
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    return ""
}

set macros {}
set sectors {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
        if {[[$inst getMaster] getName] eq "clct_sector"} {
            lappend sectors [$inst getName]
        }
    }
}

# Every register of the top's own, by clock
set registers [dict create]
foreach pin [all_registers -clock_pins] {
    set owner [get_name [get_property $pin instance]]
    if {$owner in $macros} {
        continue
    }
    set clock [clock_name $pin]
    if {$clock ne ""} {
        dict lappend registers $clock [get_full_name $pin]
    }
}

# Port registers: the registers that take an input port or drive an output
# port. Clock ports, the ports held by case analysis and the resets, which
# are bounded by a maximum delay and not timed to a clock, are left out.
set skipped [concat $::env(CLCT_HELD_PORTS) $::env(CLCT_RESET_PORTS)]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend skipped [get_full_name $source]
    }
}
set port_registers [dict create]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[lsearch -exact $skipped $name] >= 0} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -flat -endpoints_only]
    } else {
        set pins [get_fanin -to $port -flat -startpoints_only]
    }
    foreach pin $pins {
        if {[get_property $pin is_port]} {
            continue
        }
        set instance [get_property $pin instance]
        if {[get_name $instance] in $macros} {
            continue
        }
        set clock_pin [clock_pin $instance]
        if {$clock_pin eq ""} {
            continue
        }
        set clock [clock_name $clock_pin]
        if {$clock ne ""} {
            dict set port_registers $clock [get_full_name $clock_pin] 1
        }
    }
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

set faults 0
set figures [open $::env(CLCT_REPORTS)/figures.tsv w]
set arrivals [open $::env(CLCT_REPORTS)/arrivals.tsv w]
puts $arrivals "set\tclock\tpin\tarrival_ns"

proc spread {label clock names} {
    global figures arrivals
    set values {}
    foreach name $names {
        set value [arrival [get_pins $name]]
        lappend values $value
        puts $arrivals "$label\t$clock\t$name\t[format %.4f $value]"
    }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
    set far  [expr {max($high - $mean, $mean - $low)}]
    foreach {key value} [list count [llength $values] mean $mean min $low max $high \
                             spread [expr {$high - $low}] from_mean $far] {
        puts $figures "${label}_${clock}_$key\t[format [expr {$key eq "count" ? "%d" : "%.3f"}] $value]"
    }
    puts [format "clock_skew: %-16s %-5s %5d pins, arrival %.3f to %.3f ns, mean %.3f, spread %.3f, farthest from the mean %.3f" \
        $label $clock [llength $values] $low $high $mean [expr {$high - $low}] $far]
    return [expr {$high - $low}]
}

dict for {clock names} $registers {
    spread registers $clock $names
}

if {![dict size $port_registers]} {
    puts "clock_skew: FAIL, no port register found"
    incr faults
}
dict for {clock pins} $port_registers {
    if {[spread port_registers $clock [dict keys $pins]] > $limit} {
        puts "clock_skew: FAIL, the port registers of $clock spread over more than $limit ns"
        incr faults
    }
}

set sector_pins {}
foreach name [lsort -dictionary $sectors] {
    lappend sector_pins $name/clk
}
if {[llength $sector_pins] != 4} {
    puts "clock_skew: FAIL, [llength $sector_pins] partition clock pins found, 4 expected"
    incr faults
} elseif {[spread partition_pins clk $sector_pins] > $limit} {
    puts "clock_skew: FAIL, the partition clock pins spread over more than $limit ns"
    incr faults
}
close $figures
close $arrivals

if {$faults} {
    puts "clock_skew: FAIL, $faults faults at $corner"
    exit 1
}
puts "clock_skew: pass, every spread within $limit ns at $corner"
