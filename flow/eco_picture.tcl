# ------------------------------------------------------------------------------
# eco_picture.tcl         Layout picture of a revision with its changed cells
# ------------------------------------------------------------------------------

# Draws the final layout of a revision with the cells that each late change
# added or resized highlighted, one colour group for each change. CHANGES
# holds the change reports of the scripts in order, one for each change.

source [file join [file dirname [info script]] settings design.tcl]

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS { read_lef $lef }
read_def $::env(DEF)

set block [ord::get_db_block]
set group 0
foreach report $::env(CHANGES) {
    set file [open $report]
    set names {}
    foreach line [split [read $file] "\n"] {
        if {[regexp {^(added|resized)\s+(\S+)} $line -> kind name]} {
            lappend names $name
        }
    }
    close $file
    if {[llength $names] == 0} { error "eco_picture: no added or resized cell in $report" }
    set found 0
    foreach name [lsort -unique $names] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { continue }
        gui::highlight_inst $name $group
        incr found
    }
    if {$found == 0} { error "eco_picture: no cell of $report in the layout" }
    puts "eco_picture: group $group, $found cells of $report"
    incr group
}

set die  [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    expr {$value / double([$block getDbUnitsPerMicron])}
}]

# Cells are too small to draw at this scale, so the routing and the supply
# straps are left out and the highlighted cells stand on the macros and rows.
save_image -area $area -width $::env(WIDTH) \
    -display_option {{Shape Types/Pins} false} \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Nets/Signal} false} \
    -display_option {{Nets/Clock} false} \
    $::env(PICTURE)
