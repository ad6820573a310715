# ------------------------------------------------------------------------------
# floorplan.tcl           Die, macro row, blockages, taps and pins
# ------------------------------------------------------------------------------

set flow [file dirname [info script]]
source $flow/settings/design.tcl
source $flow/settings/floorplan.tcl
source $flow/checks.tcl

set out_dir $::env(STAGE_DIR)
file mkdir $out_dir

# ==============================================================================
# Netlist
# ==============================================================================

set_thread_count $THREADS
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS { read_lef $lef }
read_liberty $SLOW_LIB_FILES
foreach lib $ADDITIONAL_LIBS { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $DESIGN_NAME
read_constraints $SDC_FILE

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ==============================================================================
# Macro row
# ==============================================================================

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

set row_insts {}
set row_orients {}
foreach {name orient} $MACRO_ROW {
    set found [lsearch -all -inline -regexp [lmap inst $macros { $inst getName }] "(^|\\.)${name}(\\.|$)"]
    if {[llength $found] != 1} {
        error "macro row: '$name' matches [llength $found] macros ($found)"
    }
    lappend row_insts [$block findInst [lindex $found 0]]
    lappend row_orients $orient
}
if {[llength $row_insts] != [llength $macros]} {
    error "macro row: the netlist has [llength $macros] macros, the row names [llength $row_insts]"
}

# ==============================================================================
# Core size
# ==============================================================================

set cell_area  0.0
set macro_area 0.0
set macro_width 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area  [expr {$macro_area + $area}]
        set macro_width [expr {$macro_width + [$master getWidth] / double($dbu)}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($FROZEN_CELL_AREA + $macro_area) / ($CORE_UTILIZATION / 100.0)}]

# Port-0 gaps lie between an MY macro and the R0 macro east of it.
set port_gaps 0
set tie_gaps  0
for {set i 1} {$i < [llength $row_insts]} {incr i} {
    if {[lindex $row_orients $i-1] eq "MY" && [lindex $row_orients $i] eq "R0"} {
        incr port_gaps
    } else {
        incr tie_gaps
    }
}
set row_width [expr {$macro_width + $port_gaps * $PORT_GAP + $tie_gaps * $TIE_GAP + 2 * $END_GAP}]

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $PLACE_SITE]
    if {$site ne "NULL"} break
}
set site_w [expr {[$site getWidth] / double($dbu)}]
set row_h  [expr {[$site getHeight] / double($dbu)}]

# A core too narrow for the row keeps the utilization and loses aspect ratio.
set core_w [expr {sqrt($core_area * $CORE_WIDTH_OVER_HEIGHT)}]
if {$core_w < $row_width} {
    puts "floorplan: core widened from [format %.1f $core_w] to the macro row's [format %.1f $row_width] um"
    set core_w $row_width
}
set core_h [expr {$core_area / $core_w}]

# The core top is the row boundary nearest the target height at which the
# macros' top edges sit at the grid offset that routed cleanly. The width stays,
# so aspect ratio and utilization share the difference.
set bottom_rows [expr {int(ceil($DIE_MARGIN / $row_h))}]
set top_target  [expr {$bottom_rows + round($core_h / $row_h)}]
set top_rows    -1
for {set step 0} {$step <= 30 && $top_rows < 0} {incr step} {
    foreach candidate [list [expr {$top_target - $step}] [expr {$top_target + $step}]] {
        set residue [expr {fmod($candidate * $row_h, $MACRO_TOP_GRID)}]
        if {abs($residue - $MACRO_TOP_OFFSET) <= $MACRO_TOP_TOLERANCE} {
            set top_rows $candidate
            break
        }
    }
}
if {$top_rows < 0} { error "floorplan: no row boundary near the core top meets the macro grid" }

set core_h [expr {($top_rows - $bottom_rows) * $row_h}]
set sites  [expr {int(ceil($core_w / $site_w))}]
set core_w [expr {$sites * $site_w}]

set core_llx [expr {ceil($DIE_MARGIN / $site_w) * $site_w}]
set core_lly [expr {$bottom_rows * $row_h}]
set core_urx [expr {$core_llx + $core_w}]
set core_ury [expr {$top_rows * $row_h}]
set die_urx  [expr {$core_urx + $core_llx}]
set die_ury  [expr {$core_ury + $NORTH_MARGIN}]

initialize_floorplan -site $PLACE_SITE \
    -die_area  [list 0 0 $die_urx $die_ury] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $PLATFORM_DIR/make_tracks.tcl

# ==============================================================================
# Macro placement
# ==============================================================================

# Width beyond the row's own gaps is shared by the two ends of the row, where
# it makes full-height room beside the band.
set end_gap [expr {($core_w - $macro_width - $port_gaps * $PORT_GAP - $tie_gaps * $TIE_GAP) / 2}]

set x [expr {$core_llx + $end_gap}]
set previous ""
foreach inst $row_insts orient $row_orients {
    if {$previous eq "MY" && $orient eq "R0"} {
        set x [expr {$x + $PORT_GAP}]
    } elseif {$previous ne ""} {
        set x [expr {$x + $TIE_GAP}]
    }
    set master [$inst getMaster]
    set width  [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set x [expr {round($x / $site_w) * $site_w}]
    place_macro -macro_name [$inst getName] -location [list $x [expr {$core_ury - $height}]] \
        -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width}]
    set previous $orient
}

# ==============================================================================
# Blockages
# ==============================================================================

proc microns {value} { expr {round($value * [[ord::get_db_block] getDefUnits])} }

# Each stretch of the core top beside the macros, west of every macro and at
# the east end, with the higher bottom edge of the macros on either side.
set stretches {}
set left  $core_llx
set floor 0.0
foreach inst $row_insts {
    set box [$inst getBBox]
    set bottom [expr {[$box yMin] / double($dbu)}]
    lappend stretches $left [expr {[$box xMin] / double($dbu)}] [expr {max($floor, $bottom)}]
    set left  [expr {[$box xMax] / double($dbu)}]
    set floor $bottom
}
lappend stretches $left $core_urx $floor

# Narrow gaps and ends get no rows worth a tap, so they are closed to cells.
# Wide gaps between macros are port-0 channels: a soft blockage keeps global
# placement out of them and out of their mouths, which otherwise overflow in
# global routing. Wide ends are open to cells.
set bottom_of_row [tcl::mathfunc::min {*}[lmap inst $row_insts { expr {[[$inst getBBox] yMin] / double($dbu)} }]]
set last [expr {[llength $stretches] / 3 - 1}]
set index 0
foreach {x0 x1 y0} $stretches {
    set end [expr {$index == 0 || $index == $last}]
    incr index
    if {$x1 - $x0 < $NARROW_GAP} {
        set y0 [expr {$y0 - $MACRO_HALO}]
        odb::dbBlockage_create $block [microns $x0] [microns $y0] [microns $x1] [microns $core_ury]
    } elseif {!$end} {
        set y0 [expr {$bottom_of_row - $CHANNEL_MOUTH}]
        set blockage [odb::dbBlockage_create $block [microns $x0] [microns $y0] [microns $x1] [microns $core_ury]]
        $blockage setSoft
    }
}

# ==============================================================================
# Rows and taps
# ==============================================================================

tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL_NAME \
    -halo_width_x $MACRO_HALO -halo_width_y $MACRO_HALO -row_min_width $NARROW_GAP

# ==============================================================================
# Pins
# ==============================================================================

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend names $name; break }
        }
    }
    return $names
}

proc span {low high} { format "%.2f-%.2f" $low $high }

set row_names  [dict keys $MACRO_ROW]
set north_at   [lsearch -exact $row_names $NORTH_PIN_GAP]
set north_gap  [lrange $stretches [expr {3 * $north_at}] [expr {3 * $north_at + 1}]]
set north_mid  [expr {([lindex $north_gap 0] + [lindex $north_gap 1]) / 2}]
set south_box  [[lindex $row_insts [lsearch -exact $row_names $SOUTH_PIN_MACRO]] getBBox]
set centre     [expr {$die_urx / 2}]
set band_top   $bottom_of_row

set regions [dict create \
    west         "left:[span $core_lly $band_top]" \
    east         "right:[span $core_lly $band_top]" \
    north        "top:[span [expr {$north_mid - $NORTH_PIN_SPAN / 2}] [expr {$north_mid + $NORTH_PIN_SPAN / 2}]]" \
    south        "bottom:[span [expr {[$south_box xMin] / double($dbu)}] [expr {[$south_box xMax] / double($dbu)}]]" \
    south_centre "bottom:[span [expr {$centre - $SOUTH_CENTRE_SPAN / 2}] [expr {$centre + $SOUTH_CENTRE_SPAN / 2}]]"]

set placed {}
foreach {side patterns} $PIN_SIDES {
    set names [ports_matching $patterns]
    if {![llength $names]} { error "pins: no port matches $patterns ($side)" }
    set_io_pin_constraint -pin_names $names -region [dict get $regions $side]
    lappend placed {*}$names
}
foreach name [ports_matching *] {
    if {$name ni $placed} { error "pins: port $name has no side" }
}

place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V

# ==============================================================================
# Checkpoint
# ==============================================================================

set report [open $out_dir/floorplan.rpt w]
puts $report "die_um          [format {%.2f x %.2f} $die_urx $die_ury]"
puts $report "core_um         [format {%.2f %.2f %.2f %.2f} $core_llx $core_lly $core_urx $core_ury]"
puts $report "width_over_height [format %.3f [expr {$core_w / ($core_ury - $core_lly)}]]"
puts $report "cell_area_um2   [format %.0f $cell_area]"
puts $report "macro_area_um2  [format %.0f $macro_area]"
puts $report "utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / ($core_w * ($core_ury - $core_lly))}]]"
puts $report "end_gap_um      [format %.2f $end_gap]"
puts $report "macro_top_residue_um [format %.2f [expr {fmod($core_ury, $MACRO_TOP_GRID)}]]"
foreach inst $row_insts {
    set box [$inst getBBox]
    puts $report [format "macro %-24s %-3s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $report

write_db  $out_dir/$DESIGN_NAME.odb
write_def $out_dir/$DESIGN_NAME.def
