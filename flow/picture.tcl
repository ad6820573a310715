# ------------------------------------------------------------------------------
# picture.tcl             Layout picture of a checkpoint's DEF
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings design.tcl]

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS { read_lef $lef }
read_def $::env(DEF)

gui::set_heatmap Placement GridX 25
gui::set_heatmap Placement GridY 25

# Congestion markers, one for each gcell edge over its capacity in the global
# router's report. Markers are drawn only with the GUI loaded (openroad -gui).
if {[info exists ::env(CONGESTION)]} {
    set markers [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] Congestion $::env(CONGESTION)]
    gui::select_marker_category $markers
}

set block [ord::get_db_block]
set die   [$block getDieArea]
set area  [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    expr {$value / double([$block getDbUnitsPerMicron])}
}]

# Cells are too small to draw at this scale, so their density is shown, and
# the supply straps and pin shapes are left out.
save_image -area $area -width $::env(WIDTH) \
    -display_option {{Heat Maps/Placement Density} true} \
    -display_option {{Shape Types/Pins} false} \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    $::env(PICTURE)
