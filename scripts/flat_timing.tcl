# ==============================================================================
# flat_timing.tcl
# Timing of the top and its partitions as one design
# ==============================================================================

set mode    $::env(CLCT_MODE)
set corner  $::env(CLCT_CORNER)
set reports $::env(CLCT_REPORTS)
file mkdir $reports

# Both checks at every corner. The corner picks the extraction, so the slow
# corner reads the maximum RC of both levels and the fast one the minimum.
set checks {setup max hold min}
if {$corner ni {ss_100C_1v60 ff_n40C_1v95}} {
    error "flat_timing: unknown corner $corner"
}

# Drivers of loaded nets without parasitics are allowed up to these counts.
# The routed levels of 21 Dec leave none, while one partition's SPEF left
# out leaves 23,149 (its own nets and the top's ends of its ports), so a
# small margin still fails on any lost file or instance path.
set unannotated_limit            10
set partially_unannotated_limit  10

set faults {}
set summary_lines {}

proc fault {text} {
    lappend ::faults $text
    puts "flat_timing: FAULT $text"
}

proc note {{text ""}} {
    lappend ::summary_lines $text
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set platform        $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib        $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set top_netlist     $::env(CLCT_TOP_NETLIST)
set sector_netlist  $::env(CLCT_PARTITION_NETLIST)
set top_spef        $::env(CLCT_TOP_SPEF)
set partition_spefs $::env(CLCT_PARTITION_SPEFS)
set sdc             $::env(CLCT_SDC)

set inputs [list $platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef $cell_lib \
                 $top_netlist $sector_netlist $top_spef $sdc]
lappend inputs {*}$::env(CLCT_EXTRA_LEFS) {*}$::env(CLCT_EXTRA_LIBS)
foreach {instance spef} $partition_spefs {
    lappend inputs $spef
}
foreach file $inputs {
    if {![file readable $file]} {
        fault "missing input $file"
    }
}

proc finish {} {
    set verdict [expr {[llength $::faults] ? "FAIL" : "PASS"}]
    note
    foreach text $::faults {
        note "fault: $text"
    }
    note "flat timing $::mode $::corner: $verdict"
    set file [open $::reports/summary.txt w]
    puts $file [join $::summary_lines \n]
    close $file
    puts [join $::summary_lines \n]
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

note "Flat timing, mode $mode, corner $corner, setup and hold"
note
note "top netlist        $top_netlist"
note "partition netlist  $sector_netlist"
note "top parasitics     $top_spef"
foreach {instance spef} $partition_spefs {
    note [format "%-18s %s" $instance $spef]
}
note "constraints        $sdc"
if {[llength $faults]} {
    finish
}

# ------------------------------------------------------------------------------
# Libraries and netlists
# ------------------------------------------------------------------------------

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(CLCT_EXTRA_LEFS) {
    read_lef $lef
}
read_liberty $cell_lib
foreach lib $::env(CLCT_EXTRA_LIBS) {
    read_liberty $lib
}

# The top's netlist names clct_sector as a module, which the partition's
# netlist defines, so each copy links as a hierarchical instance.
read_verilog $sector_netlist
read_verilog $top_netlist
tee -quiet -variable link_log {link_design -hier clct}
set link_warnings [regexp -all -line {^\[(WARNING|ERROR)} $link_log]
if {$link_warnings} {
    fault "link_design gave $link_warnings warnings or errors: [lindex [split [string trim $link_log] \n] 0]"
}

# The linker gives each copy after the first a module name of its own
# (clct_sector_u_sector1).
set partitions [lsort [lmap cell [get_cells -filter "ref_name =~ clct_sector*" *] { get_full_name $cell }]]
if {[llength $partitions] != 4} {
    fault "[llength $partitions] instances of clct_sector are linked, not 4"
}
foreach instance $partitions {
    if {![llength [get_cells -quiet $instance/*]]} {
        fault "$instance links to no cells"
    }
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The netlists leave out the antenna diodes, while the SPEF still names their
# pins, and the reader stops printing a warning after 1,000 of a kind. So
# each SPEF's connection lines, which name every pin's cell, are checked
# here instead: diode pins are counted, and a cell of any other kind that
# the netlist lacks is a fault. Other warnings of the reader are faults.
set netlist_cells [dict create]
foreach cell [get_cells *] {
    dict set netlist_cells [get_full_name $cell] 1
}

# The total of a net in SPEF includes its coupling capacitance.
set net_capacitance [dict create]

proc check_spef {file prefix} {
    set names [dict create]
    set cells [dict create]
    set totals [dict create]
    set unit 1.0
    set diodes 0
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[string index $line 0] ne "*"} {
            continue
        }
        if {[regexp {^\*D_NET (\S+) (\S+)} $line -> net total]} {
            dict set totals $net $total
        } elseif {[regexp {^\*C_UNIT (\S+) (\S+)} $line -> scale name]} {
            set unit [expr {$scale * [dict get {PF 1.0 FF 0.001} [string toupper $name]]}]
        } elseif {[regexp {^\*I (\S+):\S+ \S+ \*D (\S+)} $line -> instance master]} {
            if {[string match sky130_fd_sc_hd__diode* $master]} {
                incr diodes
            } else {
                dict set cells $instance $master
            }
        } elseif {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
            dict set names *$index $name
        }
    }
    close $channel

    set missing 0
    dict for {instance master} $cells {
        if {[dict exists $names $instance]} {
            set instance [dict get $names $instance]
        }
        set path [string map {\\ ""} $prefix$instance]
        if {![dict exists $::netlist_cells $path]} {
            incr missing
            if {$missing <= 5} {
                fault "$file names $path ($master), which the netlist lacks"
            }
        }
    }
    if {$missing > 5} {
        fault "$file names [expr {$missing - 5}] more cells that the netlist lacks"
    }
    incr ::diode_pins $diodes

    dict for {net total} $totals {
        if {[dict exists $names $net]} {
            set net [dict get $names $net]
        }
        dict set ::net_capacitance [string map {\\ ""} $prefix$net] [expr {$total * $unit}]
    }
}

set diode_pins 0
proc read_parasitics {args} {
    tee -quiet -variable log [concat read_spef $args]
    set warnings 0
    foreach line [split $log \n] {
        if {[regexp {^\[(WARNING|ERROR) } $line] && ![regexp {STA-(1647|1654)\]} $line]} {
            incr warnings
            if {$warnings <= 5} {
                fault "read_spef $args: $line"
            }
        }
    }
    if {$warnings > 5} {
        fault "read_spef $args: [expr {$warnings - 5}] more warnings"
    }
}

check_spef $top_spef ""
read_parasitics $top_spef
set annotated {}
foreach {instance spef} $partition_spefs {
    check_spef $spef $instance/
    read_parasitics -path $instance $spef
    lappend annotated $instance
}

tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
regexp {Found (\d+) partially unannotated drivers} $annotation -> partially_unannotated
if {![info exists unannotated] || ![info exists partially_unannotated]} {
    fault "report_parasitic_annotation could not be read"
    finish
}
set file [open $reports/unannotated.txt w]
puts $file $annotation
close $file

# The report also lists outputs that drive nothing (unused carries, the
# SRAMs' port 0 data), which are not counted.
set without_load 0
set bare 0
set by_level [dict create top 0]
foreach instance $partitions {
    dict set by_level $instance 0
}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $pin] && (![llength $net] || [llength [get_pins -quiet -of_objects $net]] < 2)} {
        incr without_load
        continue
    }
    incr bare
    set level top
    foreach instance $partitions {
        if {[string match $instance/* $name]} {
            set level $instance
        }
    }
    dict incr by_level $level
}

note
note "Parasitics"
note [format "  drivers listed unannotated     %6d  %d of them without a load" $unannotated $without_load]
note [format "  drivers without parasitics     %6d  (at most %d) %s" $bare $unannotated_limit $by_level]
note [format "  partially unannotated drivers  %6d  (at most %d)" $partially_unannotated $partially_unannotated_limit]
note [format "  antenna diode pins in SPEF     %6d  (cells left out of the netlists)" $diode_pins]
foreach instance $partitions {
    if {$instance ni $annotated} {
        fault "no parasitics were read for $instance"
    }
}
if {$bare > $unannotated_limit} {
    fault "$bare drivers of nets have no parasitics, more than $unannotated_limit"
}
if {$partially_unannotated > $partially_unannotated_limit} {
    fault "$partially_unannotated drivers are partially annotated, more than $partially_unannotated_limit"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The port budgets of the top are counted from the mean clock arrival, which
# here takes the partitions' registers in as well.
set ::env(SIGNOFF_MODE) $mode
unset -nocomplain ::env(CLCT_SDC_MODE)
set ::clock_tree_built 1
tee -quiet -variable sdc_log [list read_sdc $sdc]
set_propagated_clock [all_clocks]
set sdc_warnings [regexp -all -line {^\[(WARNING|ERROR)} $sdc_log]
if {$sdc_warnings} {
    fault "the constraints gave $sdc_warnings warnings: [lindex [split [string trim $sdc_log] \n] 0]"
}

# Faults of the view itself, before any slack is read
set view_faults [llength $faults]

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

set figures {}
file delete -force $reports/worst_paths.txt
foreach {check side} $checks {
    set worst [sta::worst_slack -$side]
    set total [sta::total_negative_slack -$side]
    report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 >> $reports/worst_paths.txt

    set failing_paths [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 \
                           -endpoint_path_count 1 -sort_by_slack]
    set failing [llength $failing_paths]

    lappend figures "$check worst slack" $worst "$check total negative slack" $total "$check failing ends" $failing
    note
    note [format "Worst %s slack %+.3f ns, total negative slack %.3f ns, %d failing ends" $check $worst $total $failing]
    foreach path [lrange $failing_paths 0 9] {
        note [format "  %+8.3f  %s -> %s" [get_property $path slack] \
                  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    if {$worst < 0} {
        fault [format "worst %s slack is %+.3f ns" $check $worst]
    }
}

set budget_mean [mean_clock_arrival clk]
note
note [format "Mean clk arrival of the port budgets %.3f ns" $budget_mean]
lappend figures "clk arrival both levels mean" $budget_mean

# ------------------------------------------------------------------------------
# Clock arrival
# ------------------------------------------------------------------------------

# The arrival of the active edge at each register's clock pin, midway between
# early and late as the port budgets take it. The clock ports have no source
# latency, so the arrival is the insertion delay from the port. The clocks
# have their falling edge at half the period, which a falling-edge arrival
# has taken off. The SRAMs are no sinks of the tree and are listed apart.
set arrivals [dict create]
set registers [dict create]
set memories [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach edge {rise fall} {
        set offset [expr {$edge eq "rise" ? 0.0 : [get_property $clock period] / 2.0}]
        foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            set late  [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
                dict set memories [get_full_name $pin] [expr {($late + $early) / 2.0}]
                continue
            }
            set late  [get_property $pin arrival_max_$edge]
            set early [get_property $pin arrival_min_$edge]
            set instance [get_full_name $cell]
            dict set arrivals $instance [list $name [expr {($late + $early) / 2.0 - $offset}]]
            dict set registers $instance $cell
        }
    }
}

proc statistics {values} {
    set count [llength $values]
    if {!$count} {
        return {0 0 0 0}
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    return [list $count $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc level_of {instance} {
    foreach partition $::partitions {
        if {[string match $partition/* $instance]} {
            return $partition
        }
    }
    return top
}

set groups [dict create]
dict for {instance entry} $arrivals {
    lassign $entry clock time
    dict lappend groups "[level_of $instance] $clock" $time
}

proc arrival_figures {label count mean low high} {
    lappend ::figures "$label registers" $count "$label mean" $mean "$label min" $low \
        "$label max" $high "$label spread" [expr {$high - $low}]
}

note
note "Clock arrival at the registers, ns (insertion delay from the clock port)"
note [format "  %-12s %-6s %9s %8s %8s %8s %8s %10s" level clock registers mean min max spread boundary]
set partition_mean [dict create]
foreach level [concat top $partitions] {
    foreach clock {clk pclk} {
        if {![dict exists $groups "$level $clock"]} {
            continue
        }
        lassign [statistics [dict get $groups "$level $clock"]] count mean low high
        set boundary ""
        if {$level ne "top"} {
            dict set partition_mean $level $mean
            set inside [get_pins -quiet -of_objects [get_nets $level/$clock]]
            foreach pin $inside {
                if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
                    set boundary [format %.3f [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]]
                    break
                }
            }
            lappend figures "$clock arrival $level boundary" $boundary
        }
        note [format "  %-12s %-6s %9d %8.3f %8.3f %8.3f %8.3f %10s" $level $clock $count $mean $low $high [expr {$high - $low}] $boundary]
        arrival_figures "$clock arrival $level" $count $mean $low $high
    }
}
lassign [statistics [dict values $memories]] count mean low high
note [format "  %-12s %-6s %9d %8.3f %8.3f %8.3f %8.3f" SRAMs clk $count $mean $low $high [expr {$high - $low}]]
note "  Boundary is the arrival at the first clock buffer inside the partition."
arrival_figures "clk arrival SRAMs" $count $mean $low $high

# ------------------------------------------------------------------------------
# Paths across the partition boundary
# ------------------------------------------------------------------------------

set into {}
set out_of {}
foreach instance $partitions {
    foreach pin [get_pins $instance/*] {
        if {[get_name $pin] eq "clk"} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            lappend into $pin
        } else {
            lappend out_of $pin
        }
    }
}

proc owner {pin} {
    set cell [get_cells -quiet -of_objects $pin]
    return [expr {[llength $cell] ? [get_full_name $cell] : ""}]
}

# Skew is the capture register's arrival less the launch register's.
proc crossing {check side label pins} {
    set paths [find_timing_paths -path_delay $side -through $pins -group_path_count 100000 \
                   -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        fault "no timed $check path $label"
        lappend ::figures "$check worst $label" none "$check skew $label min" none "$check skew $label max" none
        return
    }
    set skews {}
    foreach path $paths {
        set launch [owner [get_property $path startpoint]]
        set capture [owner [get_property $path endpoint]]
        if {[dict exists $::arrivals $launch] && [dict exists $::arrivals $capture]} {
            lappend skews [expr {[lindex [dict get $::arrivals $capture] 1] - [lindex [dict get $::arrivals $launch] 1]}]
        }
    }
    lassign [statistics $skews] count mean low high
    set worst [get_property [lindex $paths 0] slack]
    lappend ::figures "$check worst $label" $worst "$check skew $label min" $low "$check skew $label max" $high

    note
    note [format "Paths %s: %d ends, worst %s slack %+.3f ns" $label [llength $paths] $check $worst]
    note [format "  skew between registers, ns: %d pairs, mean %+.3f, min %+.3f, max %+.3f" $count $mean $low $high]
    foreach path [lrange $paths 0 4] {
        note [format "  %+8.3f  %s -> %s" [get_property $path slack] \
                  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    report_checks -path_delay $side -through $pins -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 >> $::reports/boundary_paths.txt
}

file delete -force $reports/boundary_paths.txt
foreach {check side} $checks {
    crossing $check $side "into the partitions" $into
    crossing $check $side "out of the partitions" $out_of
}

# ------------------------------------------------------------------------------
# Partition budgets
# ------------------------------------------------------------------------------

# The timer has no arrival at a hierarchical pin, so each boundary pin is
# measured on the leaf pins on either side of it, in the direction that
# can only make the figure worse: the latest arrival inside the partition
# and the earliest one at the top's driver for an input, and the earliest
# required time at the partition's driver and the latest hold requirement at
# the top's loads for an output. Figures are counted from the mean clock
# arrival of the instance's own registers, as its budgets are.
write_sdc -no_timestamp $reports/constraints.sdc
set sdc_text [read [set channel [open $reports/constraints.sdc]]]
close $channel
foreach line [split $sdc_text \n] {
    if {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (.*)$} $line -> check value clocks]
            && [string trim $clocks "\{\}\[\] "] in {clk "get_clocks clk"}} {
        set uncertainty($check) $value
    }
}
foreach check {setup hold} {
    if {![info exists uncertainty($check)]} {
        fault "no $check uncertainty of clk in the constraints as read"
        set uncertainty($check) 0.0
    }
}

proc timed {value} {
    expr {[string is double -strict $value] && abs($value) < 1e6}
}

# $kind is arrival or required, $side max or min, $pick min or max
proc pin_time {pins kind side pick} {
    set found {}
    foreach pin $pins {
        foreach edge {rise fall} {
            set arrival [get_property $pin arrival_${side}_$edge]
            if {![timed $arrival]} {
                continue
            }
            if {$kind eq "arrival"} {
                lappend found $arrival
                continue
            }
            set slack [get_property $pin slack_${side}_$edge]
            if {![timed $slack]} {
                continue
            }
            lappend found [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
        }
    }
    if {![llength $found]} {
        return -
    }
    return [tcl::mathfunc::$pick {*}$found]
}

proc leaf_pins {net direction} {
    set found {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} {
            lappend found $pin
        }
    }
    return $found
}

# A view with faults writes its figures under another name, so that the
# budget check cannot pass on them.
set pins_file $reports/boundary_pins.tsv
if {$view_faults} {
    set pins_file $reports/boundary_pins_faulty.tsv
}
set file [open $pins_file w]
puts $file [format "# mode %s corner %s period %.4f setup_uncertainty %.4f hold_uncertainty %.4f" \
                $mode $corner [get_property [get_clocks clk] period] $uncertainty(setup) $uncertainty(hold)]
puts $file "instance\tport\tdirection\tmean\tsetup\thold"
set boundary_count 0
foreach instance $partitions {
    set mean [dict get $partition_mean $instance]
    foreach pin [get_pins $instance/*] {
        set port [get_name $pin]
        if {$port eq "clk"} {
            continue
        }
        set inside  [get_nets -quiet $instance/$port]
        set outside [get_nets -quiet -of_objects $pin]
        set direction [get_property $pin direction]
        if {$direction eq "input"} {
            set setup_time [pin_time [leaf_pins $inside input] arrival max max]
            set hold_time  [pin_time [leaf_pins $outside output] arrival min min]
        } else {
            set setup_time [pin_time [leaf_pins $inside output] required max min]
            set hold_time  [pin_time [leaf_pins $outside input] required min max]
        }
        set values {}
        foreach value [list $setup_time $hold_time] {
            lappend values [expr {$value eq "-" ? "-" : [format %.4f [expr {$value - $mean}]]}]
        }
        puts $file [join [list $instance $port $direction [format %.4f $mean] {*}$values] \t]
        incr boundary_count
    }
}
close $file
note
note "Partition boundary: $boundary_count pins measured for the budgets"

# ------------------------------------------------------------------------------
# Long buses
# ------------------------------------------------------------------------------

proc registers {pattern} {
    set found {}
    dict for {instance cell} $::registers {
        if {[string match $pattern $instance]} {
            lappend found $cell
        }
    }
    return $found
}

proc partition_pins {names} {
    set pins {}
    foreach instance $::partitions {
        foreach name $names {
            lappend pins {*}[get_pins -quiet $instance/$name]
        }
    }
    return $pins
}

# The top's nets along a path, whose routes are measured in the top's DEF
proc top_nets {path} {
    set nets {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[level_of [get_full_name $pin]] ne "top"} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net]} {
            set name [get_full_name $net]
            if {$name ni $nets} {
                lappend nets $name
            }
        }
    }
    return $nets
}

# Legs between registers end on the data pins, so that the scan chain's
# hops between the same registers are left out.
set buses [list \
    "Strip bus"     "pins to strip input register"        [list -from [get_ports {strip_charge[*] strip_beat}]] \
    "Strip bus"     "strip input to pedestal register"    [list -from [registers u_strip_input/input_charge*] \
                                                                -to [get_pins -quiet u_strip_input/strip_out*/D]] \
    "Strip bus"     "pedestal to sector input register"   [list -through [partition_pins {sec_strip[*] sec_beat}]] \
    "Segment buses" "sector output to sorter and SEC-DED" [list -through [partition_pins {sec_segment[*]}]] \
    "Trigger link"  "sorter to trigger link register"     [list -from [registers u_sorter/*] \
                                                                -to [get_pins -quiet u_trigger_link/*/D]] \
    "Trigger link"  "trigger link register to pins"       [list -to [get_ports {trig_data[*] trig_beat}]] \
    "Anode bus"     "pins to station 1"                   [list -from [get_ports {anode_in[*]}]] \
    "Anode bus"     "station 1 to station 2"              [list -from [registers u_anode_station1/*] \
                                                                -to [get_pins -quiet u_anode_station2/*/D]] \
    "Anode bus"     "station 2 to pins"                   [list -to [get_ports {anode_out[*]}]] \
    "Readout"       "SRAM read port to read register"     [list -through [get_pins -quiet u_sram*/u_macro/dout1[*]]] \
    "Readout"       "stream register to pins"             [list -to [get_ports {rdo_data[*] rdo_valid}]] \
    "Readout"       "rdo_ready pin"                       [list -from [get_ports rdo_ready]] \
    "Configuration" "configuration to partitions"         [list -through [partition_pins {sec_threshold[*] sec_chi2_cut[*] sec_enable}]] \
    "Configuration" "configuration to pedestal station"   [list -from [registers u_config/*] \
                                                                -to [get_pins -quiet u_strip_input/station_*/D]] \
    "Configuration" "pedestal station to pedestal words"  [list -from [registers u_strip_input/station_*] \
                                                                -to [get_pins -quiet {u_strip_input/g_pedestal*/D u_strip_input/g_pedestal*/GATE}]] \
]

file delete -force $reports/bus_paths.txt
set nets_file [open $reports/bus_nets.tsv w]
puts $nets_file "bus\tleg\tnet"
foreach {check side} $checks {
    note
    note "Long buses, worst $check slack of each leg, ns"
    foreach {bus leg selection} $buses {
        set empty 0
        foreach {option objects} $selection {
            if {![llength $objects]} {
                set empty 1
            }
        }
        if {$empty} {
            fault "$bus, $leg: nothing in the netlist matches its ends"
            lappend figures "$check leg $bus, $leg" none
            continue
        }
        set paths [find_timing_paths -path_delay $side {*}$selection -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            fault "$bus, $leg: no timed $check path"
            lappend figures "$check leg $bus, $leg" none
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        note [format "  %-14s %-38s %+8.3f  %s -> %s" $bus $leg $slack \
                  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        lappend figures "$check leg $bus, $leg" $slack
        report_checks -path_delay $side {*}$selection -format full_clock_expanded \
            -fields {slew cap fanout} -digits 3 >> $reports/bus_paths.txt
        if {$check eq "setup"} {
            foreach net [top_nets $path] {
                puts $nets_file "$bus\t$leg\t$net"
            }
        }
    }
}
close $nets_file

# ------------------------------------------------------------------------------
# Anode wires
# ------------------------------------------------------------------------------

# Slew at the inputs of every station and buffer of the bus, and the
# capacitance of its nets in the top's SPEF, coupling included
proc net_names {pins} {
    lmap net [get_nets -quiet -of_objects $pins] { get_full_name $net }
}

proc worst_slew {pins} {
    set worst 0.0
    set where ""
    foreach pin $pins {
        foreach edge {rise fall} {
            set slew [get_property $pin slew_max_$edge]
            if {[timed $slew] && $slew > $worst} {
                set worst $slew
                set where [get_full_name $pin]
            }
        }
    }
    return [list $worst $where]
}

proc worst_capacitance {nets} {
    set worst 0.0
    set where ""
    foreach net $nets {
        if {![dict exists $::net_capacitance $net]} {
            fault "anode net $net has no total in the top's SPEF"
            continue
        }
        set total [dict get $::net_capacitance $net]
        if {$total > $worst} {
            set worst $total
            set where $net
        }
    }
    return [list $worst $where]
}

set station1_inputs [get_pins -quiet u_anode_station1/*/D]
set drive_inputs    [get_pins -quiet anode_drive_*/A]
set repeat_inputs   [get_pins -quiet anode_repeat_*/A]
set receive_inputs  [get_pins -quiet anode_receive_*/A]
set station2_inputs [get_pins -quiet u_anode_station2/*/D]
set station2_outputs [get_pins -quiet u_anode_station2/*/Q]
set input_nets  [lmap port [get_ports {anode_in[*]}] { get_full_name [get_nets -of_objects $port] }]
set output_nets [lmap port [get_ports {anode_out[*]}] { get_full_name [get_nets -of_objects $port] }]
set anode_stretches [list \
    "pins to station 1"           $station1_inputs [concat $input_nets [net_names $station1_inputs]] \
    "station 1 to drive buffer"   $drive_inputs    [net_names $drive_inputs] \
    "drive buffer to repeater"    $repeat_inputs   [net_names $repeat_inputs] \
    "repeater to receive buffer"  $receive_inputs  [net_names $receive_inputs] \
    "receive buffer to station 2" $station2_inputs [net_names $station2_inputs] \
    "station 2 to pins"           {}               [concat [net_names $station2_outputs] $output_nets] \
]

note
note "Anode wires: worst slew at the inputs (ns) and net capacitance (pF)"
set nets_file [open $reports/anode_nets.tsv w]
puts $nets_file "stretch\tnet"
foreach {stretch pins nets} $anode_stretches {
    if {![llength $nets] || ([llength $pins] == 0) != ($stretch eq "station 2 to pins")} {
        fault "anode bus, $stretch: nothing in the netlist matches"
        continue
    }
    foreach net $nets {
        puts $nets_file "$stretch\t$net"
    }
    lassign [worst_capacitance $nets] capacitance net
    set line [format "  %-28s %4d nets  %6.3f pF %-20s" $stretch [llength $nets] $capacitance $net]
    lappend figures "anode $stretch nets" [llength $nets] "anode $stretch capacitance" $capacitance
    if {[llength $pins]} {
        lassign [worst_slew $pins] slew pin
        append line [format "  %6.3f ns %s" $slew $pin]
        lappend figures "anode $stretch slew" $slew
    }
    note $line
}
close $nets_file

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

set file [open $reports/figures.tsv w]
puts $file "item\t$mode $corner"
foreach {item value} $figures {
    if {[string is integer -strict $value]} {
        set value [format %d $value]
    } elseif {[string is double -strict $value]} {
        set value [format %+.3f $value]
    }
    puts $file "$item\t$value"
}
close $file

finish
