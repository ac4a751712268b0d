# ==============================================================================
# hold_cells.tcl
# Cells of a hold repair by the endpoint they serve
# ==============================================================================

# The database before the repair gives the old instances and the timing, and
# the DEF written after it gives the new cells and their nets. The session is
# set up as the routed hold repair sets up its own.
set reports $::env(CLCT_REPORTS)
set margin  $::env(CLCT_HOLD_MARGIN)
file mkdir $reports

set corners [list slow $::env(CLCT_SLOW_LIBS) fast $::env(CLCT_FAST_LIBS)]
set rules   [dict create slow max fast min]

read_db $::env(CLCT_ODB)
define_corners slow fast
foreach {corner libs} $corners {
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
}

if {![info exists ::env(CLCT_SDC_MODE)]} {
    set ::env(CLCT_SDC_MODE) flow
}
set ::clock_tree_built 1
read_sdc $::env(CLCT_SDC)
set_propagated_clock [all_clocks]

foreach corner {slow fast} {
    set extreme [dict get $rules $corner]
    extract_parasitics -ext_model_file \
        $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$extreme.calibre
    write_spef $reports/$extreme.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $reports/[dict get $rules $corner].spef
}

# ------------------------------------------------------------------------------
# Instances before the repair
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set old   [dict create]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set old [$inst getName] [[$inst getMaster] getName]
            break
        }
    }
}

# ------------------------------------------------------------------------------
# Instances and nets after the repair
# ------------------------------------------------------------------------------

set def [open $::env(CLCT_DEF)]
set section  ""
set text     ""
set masters  [dict create]
set nets     [dict create]
while {[gets $def line] >= 0} {
    if {[regexp {^(COMPONENTS|NETS) } $line -> name]} {
        set section $name
        continue
    }
    if {[regexp {^END (COMPONENTS|NETS)} $line]} {
        set section ""
        continue
    }
    if {$section eq ""} {
        continue
    }
    append text " " $line
    if {[string first ";" $line] < 0} {
        continue
    }
    if {$section eq "COMPONENTS"} {
        if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $text -> name master]} {
            error "hold_cells: unparsed component: [string range $text 0 120]"
        }
        dict set masters $name $master
    } else {
        if {![regexp {^\s*-\s+(\S+)(.*)$} $text -> name rest]} {
            error "hold_cells: unparsed net: [string range $text 0 120]"
        }
        set plus [string first " + " $rest]
        if {$plus >= 0} {
            set rest [string range $rest 0 $plus]
        }
        dict set nets $name [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $rest]
    }
    set text ""
}
close $def
if {![dict size $masters] || ![dict size $nets]} {
    error "hold_cells: no components or nets in $::env(CLCT_DEF)"
}

# Pins of each instance, and the net on each
set pins [dict create]
dict for {net terms} $nets {
    foreach {- inst pin} $terms {
        dict set pins $inst $pin $net
    }
}

proc direction {inst pin} {
    if {$inst eq "PIN"} {
        return [expr {[[[ord::get_db_block] findBTerm $pin] getIoType] eq "INPUT" ? "OUTPUT" : "INPUT"}]
    }
    set master [[ord::get_db] findMaster [dict get $::masters $inst]]
    return [[$master findMTerm $pin] getIoType]
}

proc is_diode {inst} {
    expr {$inst ne "PIN" && [[[ord::get_db] findMaster [dict get $::masters $inst]] getType] eq "CORE_ANTENNACELL"}
}

# ------------------------------------------------------------------------------
# New and resized cells
# ------------------------------------------------------------------------------

# Fill, tap and decap cells are on no signal net, so they are not compared.
set new     [dict create]
# The ECO's antenna repair adds diodes and load gates whose output is left
# open; both are counted apart from the hold cells.
proc drives_nothing {inst} {
    dict for {pin net} [dict get $::pins $inst] {
        if {[direction $inst $pin] eq "OUTPUT"} {
            return 0
        }
    }
    return 1
}

set diodes  0
set loads   0
set resized {}
dict for {name master} $masters {
    if {![dict exists $pins $name]} {
        continue
    }
    if {![dict exists $old $name]} {
        if {[is_diode $name]} {
            incr diodes
        } elseif {[drives_nothing $name]} {
            incr loads
        } else {
            dict set new $name $master
        }
    } elseif {[dict get $old $name] ne $master} {
        lappend resized "$name [dict get $old $name] -> $master"
    }
}
set lost 0
dict for {name master} $old {
    if {![dict exists $pins $name]} {
        incr lost
    }
}

# A DEF of another layout shares few instances with the database.
if {$lost > 0.01 * [dict size $old]} {
    error "hold_cells: $lost of [dict size $old] instances of the database are not in the DEF"
}

proc output_net {inst} {
    dict for {pin net} [dict get $::pins $inst] {
        if {[direction $inst $pin] eq "OUTPUT"} {
            return $net
        }
    }
    error "hold_cells: $inst drives no net"
}

proc input_net {inst} {
    dict for {pin net} [dict get $::pins $inst] {
        if {[direction $inst $pin] eq "INPUT"} {
            return $net
        }
    }
    error "hold_cells: $inst has no input"
}

proc driver {net} {
    foreach {- inst pin} [dict get $::nets $net] {
        if {[direction $inst $pin] eq "OUTPUT"} {
            return [list $inst $pin]
        }
    }
    error "hold_cells: net $net has no driver"
}

# Endpoints behind a net, through new cells
proc endpoints {net} {
    set found {}
    foreach {- inst pin} [dict get $::nets $net] {
        if {[direction $inst $pin] ne "INPUT" || [is_diode $inst]} {
            continue
        }
        if {[dict exists $::new $inst]} {
            lappend found {*}[endpoints [output_net $inst]]
        } elseif {$inst eq "PIN"} {
            lappend found [list PIN $pin]
        } else {
            lappend found [list $inst $pin]
        }
    }
    return $found
}

# Start of the path that a chain of new cells sits on
proc source_of {net} {
    lassign [driver $net] inst pin
    if {[dict exists $::new $inst]} {
        return [source_of [input_net $inst]]
    }
    return [list $inst $pin]
}

# ------------------------------------------------------------------------------
# Chains and their endpoints
# ------------------------------------------------------------------------------

set served [dict create]
dict for {name master} $new {
    lassign [source_of [input_net $name]] source_inst source_pin
    set ends [lsort -unique [endpoints [output_net $name]]]
    if {![llength $ends]} {
        error "hold_cells: new cell $name reaches no endpoint"
    }
    foreach end $ends {
        dict lappend served $end $name
        dict set sources $end [list $source_inst $source_pin]
    }
}

proc class_of {end source} {
    lassign $end inst pin
    lassign $source source_inst source_pin
    regsub {\[[0-9]+\]$} $pin {} base
    regsub {\[[0-9]+\]$} $source_pin {} source_base
    if {$source_inst eq "PIN"} {
        return "input port $source_base"
    }
    if {$inst eq "PIN"} {
        return "output port $base"
    }
    set master [[ord::get_db] findMaster [dict get $::masters $inst]]
    if {[$master isBlock]} {
        return "[$master getName] $base"
    }
    return "register $pin"
}

# ------------------------------------------------------------------------------
# Hold before the repair
# ------------------------------------------------------------------------------

proc hold_at {end corner} {
    lassign $end inst pin
    if {$inst eq "PIN"} {
        set object [get_ports $pin]
    } else {
        set object [get_pins $inst/$pin]
    }
    # A register's or port's pin ends its paths. Cells of the slew and load
    # repair serve gate inputs, where the worst path through the pin counts.
    set how to
    set path [lindex [find_timing_paths -path_delay min -to $object -corner $corner] 0]
    if {$path eq "" && $inst ne "PIN"} {
        set how through
        set path [lindex [find_timing_paths -path_delay min -through $object -corner $corner] 0]
    }
    if {$path eq ""} {
        return {}
    }
    set capture -
    catch {set capture [get_full_name [get_property $path endpoint_clock_pin]]}
    list [expr {[$path slack] * 1e9}] [get_full_name [get_property $path startpoint]] \
        $capture [expr {[$path target_clk_arrival] * 1e9}] $how
}

set untimed 0
set rows    {}
dict for {end cells} $served {
    set class [class_of $end [dict get $sources $end]]
    lassign $end inst pin
    set label [expr {$inst eq "PIN" ? $pin : "$inst/$pin"}]
    set row [list $class $label [llength [lsort -unique $cells]]]
    set how to
    foreach corner {slow fast} {
        set hold [hold_at $end $corner]
        if {![llength $hold]} {
            incr untimed
            set hold {Inf - - Inf -}
        }
        if {[lindex $hold 4] eq "through"} {
            set how through
        }
        lappend row {*}[lrange $hold 0 3]
    }
    if {$how eq "through"} {
        regsub {^register } $class {gate input } class
        lset row 0 $class
    }
    lappend rows $row
}
set rows [lsort -index 0 [lsort -real -index 7 $rows]]

set out [open $reports/hold_cells.txt w]
puts $out [format "%-36s %-44s %5s %8s %8s  %-40s %8s" \
    Class Endpoint Cells Slow Fast "Capture clock pin (fast)" Arrival]
foreach row $rows {
    lassign $row class end cells slow - - - fast start capture arrival
    puts $out [format "%-36s %-44s %5d %8.3f %8.3f  %-40s %8.3f" \
        $class $end $cells $slow $fast $capture $arrival]
}
puts $out ""
puts $out "Resized cells:"
foreach line $resized {
    puts $out "  $line"
}
close $out

# ------------------------------------------------------------------------------
# Summary by class
# ------------------------------------------------------------------------------

set summary [dict create]
foreach row $rows {
    lassign $row class end cells slow - - - fast
    dict lappend summary $class [list $cells $slow $fast]
}
puts [format "%-36s %9s %5s %9s %9s %7s" Class Endpoints Cells "Slow min" "Fast min" Missed]
dict for {class entries} $summary {
    set count 0
    set missed 0
    set slow_min Inf
    set fast_min Inf
    foreach entry $entries {
        lassign $entry cells slow fast
        incr count $cells
        set slow_min [expr {min($slow_min, $slow)}]
        set fast_min [expr {min($fast_min, $fast)}]
        if {min($slow, $fast) < $margin} {
            incr missed
        }
    }
    puts [format "%-36s %9d %5d %9.3f %9.3f %7d" $class [llength $entries] $count $slow_min $fast_min $missed]
}
puts "hold_cells: [dict size $new] new cells, $diodes new diodes, $loads antenna load gates, [llength $resized] resized, $lost removed,\
    [dict size $served] endpoints, $untimed endpoint corners untimed, margin $margin ns"

if {$untimed} {
    error "hold_cells: $untimed endpoint corners have no hold path"
}
