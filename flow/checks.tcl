# ------------------------------------------------------------------------------
# checks.tcl              Checks that stop the flow
# ------------------------------------------------------------------------------

# Reads an SDC file and stops at any name or object that matches nothing.
proc read_constraints {file} {
    utl::teeStringBegin
    read_sdc $file
    set text [utl::teeStringEnd]
    set misses [regexp -all -inline -line {^.*(not found|matches nothing|no objects).*$} $text]
    if {[llength $misses]} {
        error "constraints: [llength $misses] names in $file match nothing, first: [lindex $misses 0]"
    }
}

# Every timing endpoint has a constraint.
proc check_constrained {} {
    utl::teeStringBegin
    set clean [check_setup -verbose -unconstrained_endpoints]
    set text [utl::teeStringEnd]
    if {!$clean} {
        error "timing: unconstrained endpoints or other setup faults: [lindex [split $text \n] 0]"
    }
}

# Macros are fixed inside the core, on the manufacturing grid, apart.
proc check_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macros: $name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macros: $name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} { error "macros: $name is off the manufacturing grid" }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {[$box xMin] < $ox1 && $ox0 < [$box xMax] && [$box yMin] < $oy1 && $oy0 < [$box yMax]} {
                error "macros: $name overlaps $other"
            }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# Every supply pin of every instance is on a supply net.
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                if {!$open} { puts "supplies: [$inst getName]/[[$iterm getMTerm] getName] is open" }
                incr open
            }
        }
    }
    if {$open} { error "supplies: $open supply pins are not connected" }
}
