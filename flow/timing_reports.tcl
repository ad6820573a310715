# ------------------------------------------------------------------------------
# timing_reports.tcl      Slack, clock and port register reports
# ------------------------------------------------------------------------------

# Data ports, whose first and last registers are balanced to the clock's mean
set PORT_REGISTER_PORTS {ant_* chest_* wgt_* sym_* axil_*}

# Clock pin arrival at one corner, midway between early and late.
proc clock_arrival {pin clock corner} {
    with_output_to_variable output {
        report_arrival -scene $corner -digits 4 $pin
    }
    set head "($clock ^) r "
    set at [string first $head $output]
    if {$at < 0} { return "" }
    if {[scan [string range $output [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    expr {($early + $late) / 2}
}

# Clock pins of the edge-triggered registers of a clock, macros and gates left out
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        if {[string match *dlclkp* [get_property [get_lib_cells -of_objects $cell] name]]} continue
        lappend pins $pin
    }
    return $pins
}

# Mean clock arrival of a clock's registers at one corner
proc mean_arrival {clock corner} {
    set sum 0.0
    set count 0
    foreach pin [register_clock_pins $clock] {
        set time [clock_arrival $pin $clock $corner]
        if {$time eq ""} continue
        set sum [expr {$sum + $time}]
        incr count
    }
    if {!$count} { error "clock tree: no register of $clock has an arrival at $corner" }
    expr {$sum / $count}
}

# Registers that the data ports of a clock start from or end at
proc port_register_pins {clock patterns} {
    set ports [get_ports $patterns]
    set cells {}
    set inputs  [filter_collection_by direction input  $ports]
    set outputs [filter_collection_by direction output $ports]
    if {[llength $inputs]} {
        foreach pin [get_fanout -from $inputs -endpoints_only] {
            lappend cells [get_full_name [get_cells -of_objects $pin]]
        }
    }
    if {[llength $outputs]} {
        foreach pin [get_fanin -to $outputs -startpoints_only] {
            set cell [get_cells -quiet -of_objects $pin]
            if {[llength $cell]} { lappend cells [get_full_name $cell] }
        }
    }
    set all [register_clock_pins $clock]
    set names [lsort -unique $cells]
    set pins {}
    foreach pin $all {
        if {[lsearch -exact -sorted $names [get_full_name [get_cells -of_objects $pin]]] >= 0} {
            lappend pins $pin
        }
    }
    return $pins
}

proc filter_collection_by {direction value objects} {
    set kept {}
    foreach object $objects {
        if {[get_property $object $direction] eq $value} { lappend kept $object }
    }
    return $kept
}

# Writes each clock's mean, spread and port register offsets at each corner,
# and returns the largest port register offset found.
proc report_clock_arrivals {file corners} {
    set out [open $file w]
    set worst 0.0
    foreach clock [lmap c [all_clocks] { get_name $c }] {
        set all   [register_clock_pins $clock]
        set ports [port_register_pins $clock $::PORT_REGISTER_PORTS]
        foreach corner $corners {
            set times {}
            foreach pin $all {
                set time [clock_arrival $pin $clock $corner]
                if {$time ne ""} { dict set times [get_full_name $pin] $time }
            }
            if {![dict size $times]} continue
            set values [dict values $times]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            set low  [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            set offsets {}
            foreach pin $ports {
                set name [get_full_name $pin]
                if {[dict exists $times $name]} {
                    lappend offsets [expr {abs([dict get $times $name] - $mean)}]
                }
            }
            set port_worst [expr {[llength $offsets] ? [tcl::mathfunc::max {*}$offsets] : 0.0}]
            set worst [expr {max($worst, $port_worst)}]
            puts $out [format "%-8s %-4s registers %6d  mean %.3f  min %.3f  max %.3f  port registers %4d  worst offset %.3f" \
                $clock $corner [llength $values] $mean $low $high [llength $offsets] $port_worst]
        }
    }
    close $out
    return $worst
}

# Worst setup and hold slack and setup TNS of each corner
proc report_corner_slacks {file corners} {
    set out [open $file w]
    foreach corner $corners {
        foreach {side kind} {max setup min hold} {
            with_output_to_variable output {
                report_checks -path_delay $side -scenes $corner -format slack_only -digits 3
            }
            puts $out "$corner $kind [string trim $output]"
        }
    }
    with_output_to_variable setup_tns { report_tns -max -digits 3 }
    with_output_to_variable hold_tns  { report_tns -min -digits 3 }
    puts $out "tns setup [string trim $setup_tns]"
    puts $out "tns hold  [string trim $hold_tns]"
    close $out
}
