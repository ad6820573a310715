# ------------------------------------------------------------------------------
# eco_edit.tcl            Database edits shared by the ECO scripts
# ------------------------------------------------------------------------------

# ==============================================================================
# New cells
# ==============================================================================

# Creates the cells of a table of name, kit cell and pin-net pairs. A net
# named in ports is an existing net of the block, and any other becomes a new
# net under the prefix. New nets take a name apart from the cells', since a
# netlist reader may refuse a net and a cell of one name. Returns the new
# instances.
proc add_cells {prefix table ports} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set nets  $ports
    set added {}
    foreach {name cell pins} $table {
        set master [$db findMaster sky130_fd_sc_hd__$cell]
        if {$master eq "NULL"} { error "eco: no kit cell $cell" }
        set inst [odb::dbInst_create $block $master ${prefix}_$name]
        if {$inst eq "NULL"} { error "eco: ${prefix}_$name already exists" }
        foreach {pin net} $pins {
            if {![dict exists $nets $net]} {
                dict set nets $net [odb::dbNet_create $block ${prefix}_net_$net]
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "eco: $cell has no pin $pin" }
            $iterm connect [dict get $nets $net]
        }
        lappend added $inst
    }
    return $added
}

# Every signal pin of the new cells is connected, and every net on them has
# one driver and at least one load.
proc check_cells {insts} {
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "eco: [$inst getName]/[[$iterm getMTerm] getName] is open"
            }
            set drivers 0
            set loads 0
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { incr drivers } else { incr loads }
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
            }
            if {$drivers != 1 || !$loads} {
                error "eco: net [$net getName] has $drivers drivers and $loads loads"
            }
        }
    }
}

# The copy of a signal behind buffers or inverter pairs whose driver lies
# nearest to a point, or the signal's own net if that lies nearer.
proc nearest_copy {net x y} {
    set best $net
    set best_distance [driver_distance $net $x $y]
    set queue [list $net 0]
    while {[llength $queue]} {
        set queue [lassign $queue current inverted]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {__(clk)?buf_\d+$} $master]} {
                set output [[$inst findITerm X] getNet]
                set polarity $inverted
            } elseif {[regexp {__((clk)?inv|bufinv)_\d+$} $master]} {
                set output [[$inst findITerm Y] getNet]
                set polarity [expr {!$inverted}]
            } else {
                continue
            }
            if {$output eq "NULL"} continue
            lappend queue $output $polarity
            if {$polarity} continue
            set distance [driver_distance $output $x $y]
            if {$distance < $best_distance} {
                set best $output
                set best_distance $distance
            }
        }
    }
    return $best
}

proc driver_distance {net x y} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [centre [$iterm getInst]] cx cy
            return [expr {abs($cx - $x) + abs($cy - $y)}]
        }
    }
    error "eco: net [$net getName] has no driving cell"
}

# Mean place of a list of instances
proc mean_place {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [centre $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

# Moves every load of a net onto a new net, which the caller then drives.
proc split_loads {net name} {
    set new [odb::dbNet_create [ord::get_db_block] $name]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $new
        }
    }
    return $new
}

# ==============================================================================
# Placement
# ==============================================================================

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Puts each new cell at the mean place of the placed cells that share a net
# with it, in passes, so that cells wired only to new cells follow those.
proc place_near_cone {insts} {
    set pending [lmap inst $insts { $inst getName }]
    set new [dict create]
    foreach inst $insts { dict set new [$inst getName] 0 }
    for {set pass 0} {$pass < 8 && [llength $pending]} {incr pass} {
        set left {}
        foreach inst $insts {
            set name [$inst getName]
            if {$name ni $pending} continue
            set sum_x 0
            set sum_y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    set neighbour_name [$neighbour getName]
                    if {$neighbour_name eq $name} continue
                    if {[dict exists $new $neighbour_name] && $neighbour_name in $pending} continue
                    lassign [centre $neighbour] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
            if {!$count} {
                lappend left $name
                continue
            }
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
        }
        set pending $left
    }
    if {[llength $pending]} { error "eco: no placed neighbour for [lindex $pending 0]" }
}

# Locks every placed cell but the given ones, so that legalization moves only
# those; returns the locked cells for unlock_cells.
proc lock_other_cells {insts} {
    set keep [dict create]
    foreach inst $insts { dict set keep [$inst getName] 1 }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $keep [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock_cells {locked} {
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Legalizes the cells that are not locked, with the flow's padding. The
# padding is taken off again for the check, because the start's repair
# buffers already stand closer to some padded cells than it asks.
proc legalize_new_cells {insts} {
    foreach {master sites} $::PLACEMENT_PADDING {
        set_placement_padding -masters $master -left [lindex $sites 0] -right [lindex $sites 1]
    }
    set locked [lock_other_cells $insts]
    detailed_placement
    unlock_cells $locked
    foreach {master sites} $::PLACEMENT_PADDING {
        set_placement_padding -masters $master -left 0 -right 0
    }
    check_placement -verbose
}

# Instances that the block has now and did not have in the list of names
proc cells_since {names} {
    set before [dict create]
    foreach name $names { dict set before $name 1 }
    set added {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before [$inst getName]]} { lappend added $inst }
    }
    return $added
}

proc cell_names {} {
    lmap inst [[ord::get_db_block] getInsts] { $inst getName }
}

# ==============================================================================
# Routing
# ==============================================================================

# Removes the detailed wires of the nets of the given cells, so that the
# router draws them again from the incremental global routes.
proc unroute_nets_of {insts} {
    set done [dict create]
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[dict exists $done [$net getName]]} continue
            dict set done [$net getName] 1
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
    return [dict size $done]
}

# ==============================================================================
# Gate logic from synthesis
# ==============================================================================

# Turns a flat gate netlist of one module into a cell table for add_cells.
# Ports keep their bit names (noise[3]), and wires become numbered nets.
proc read_part {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[regexp -line {^\s*assign\s} $text]} { error "eco: $file has assignments, not only cells" }
    set table {}
    foreach {all cell name body} [regexp -all -inline {sky130_fd_sc_hd__(\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
        set pins {}
        foreach {all pin net} [regexp -all -inline {\.(\w+)\(\s*([^()\s]*)\s*\)} $body] {
            if {[regexp {^_(\d+)_$} $net all number]} { set net wire_$number }
            if {$net eq "" || [string match *'b* $net]} { error "eco: $name/$pin of $file is open or tied" }
            lappend pins $pin $net
        }
        lappend table [string trim $name _\\] $cell $pins
    }
    return $table
}

# ==============================================================================
# Signals of the block
# ==============================================================================

# The single flop whose name matches a pattern of the netlist (brackets
# literal), with its sequential suffix
proc block_register {pattern} {
    set cells [get_cells -quiet "$pattern\$_*"]
    if {[llength $cells] != 1} { error "eco: [llength $cells] registers match $pattern" }
    sta::sta_to_db_inst $cells
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: [$inst getName]/$pin is open" }
    $iterm getNet
}

# The net behind the buffer of an input port
proc port_signal {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "eco: no port $name" }
    set loads [lmap iterm [[$bterm getNet] getITerms] { $iterm getInst }]
    if {[llength $loads] != 1 || ![regexp {__(buf|clkbuf)_} [[[lindex $loads 0] getMaster] getName]]} {
        error "eco: port $name has no single input buffer"
    }
    pin_net [lindex $loads 0] X
}

# Every net that carries a signal through buffers and inverters, with its
# polarity (0 for the signal itself)
proc signal_copies {net} {
    set copies [dict create [$net getName] 0]
    set queue [list $net 0]
    while {[llength $queue]} {
        set queue [lassign $queue current inverted]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {__(clk)?buf_\d+$} $master]} {
                set output [[$inst findITerm X] getNet]
                set polarity $inverted
            } elseif {[regexp {__((clk)?inv|bufinv)_\d+$} $master]} {
                set output [[$inst findITerm Y] getNet]
                set polarity [expr {!$inverted}]
            } else {
                continue
            }
            if {$output eq "NULL" || [dict exists $copies [$output getName]]} continue
            dict set copies [$output getName] $polarity
            lappend queue $output $polarity
        }
    }
    return $copies
}

# ==============================================================================
# Clock leaves and scan chains
# ==============================================================================

# The root of a clock pin's net: up through buffers to a gate or a port
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} { return [$net getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {__clkbuf_} [[$driver getMaster] getName]]} {
            return [$net getName]
        }
        set net [pin_net $driver A]
    }
    error "eco: clock net [$net getName] has no root within 32 buffers"
}

# Scan flops of the block, with their clock leaf and its root
proc scan_flops {} {
    set flops {}
    set roots [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {__s(df|edf)} [[$inst getMaster] getName]]} continue
        set leaf [pin_net $inst CLK]
        if {![dict exists $roots [$leaf getName]]} { dict set roots [$leaf getName] [clock_root $leaf] }
        lappend flops [list $inst $leaf [dict get $roots [$leaf getName]]]
    }
    return $flops
}

# Connects a new flop to the clock leaf and scan enable of the nearest flop
# clocked from the same root as a reference flop, and puts it into that
# flop's chain just ahead of it. Returns the name of that flop.
proc join_leaf_and_chain {flop reference flops} {
    set root ""
    foreach entry $flops {
        if {[lindex $entry 0] eq $reference} { set root [lindex $entry 2] }
    }
    if {$root eq ""} { error "eco: reference [$reference getName] is no scan flop" }
    lassign [centre $flop] x y
    set best ""
    set best_distance 0
    foreach entry $flops {
        lassign $entry inst leaf leaf_root
        if {$leaf_root ne $root} continue
        lassign [centre $inst] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $entry
            set best_distance $distance
        }
    }
    lassign $best next leaf
    [$flop findITerm CLK] connect $leaf
    [$flop findITerm SCE] connect [pin_net $next SCE]
    set scan_in [$next findITerm SCD]
    set previous [$scan_in getNet]
    $scan_in disconnect
    [$flop findITerm SCD] connect $previous
    $scan_in connect [pin_net $flop Q]
    return [$next getName]
}

# The root of a net up through its buffers, for the synchronized resets
proc buffer_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {__(clk)?buf_\d+$} [[$driver getMaster] getName]]} { return $net }
        set net [pin_net $driver A]
    }
    error "eco: net [$net getName] has no root within 32 buffers"
}

# Hangs a new flop on the leaf of the reference flop's root whose buffer lies
# nearest, which need not be the leaf of the flop ahead of it in its chain.
proc hang_on_nearest_leaf {flop reference flops} {
    set root ""
    foreach entry $flops {
        if {[lindex $entry 0] eq $reference} { set root [lindex $entry 2] }
    }
    lassign [centre $flop] x y
    set best ""
    set best_distance 0
    set seen [dict create]
    foreach entry $flops {
        lassign $entry inst leaf leaf_root
        if {$leaf_root ne $root || [dict exists $seen [$leaf getName]]} continue
        dict set seen [$leaf getName] 1
        set distance [driver_distance $leaf $x $y]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set clock [$flop findITerm CLK]
    $clock disconnect
    $clock connect $best
}

# Adds step to the flop count of the chain that holds line index of a chain
# list.
proc step_chain_count {lines index step} {
    for {set head $index} {$head >= 0} {incr head -1} {
        if {[regexp {^chain (\d+) (\S+) (\d+) (.*)$} [lindex $lines $head] all chain clock count rest]} {
            return [lreplace $lines $head $head "chain $chain $clock [expr {$count + $step}] $rest"]
        }
    }
    error "eco: chain list line $index has no chain above it"
}

# Writes the chain list of the start with new flops inserted, each ahead of
# the flop that join_leaf_and_chain returned for it (pairs of names), and with
# removed flops dropped.
proc write_chain_list {start file inserted removed} {
    set channel [open $start]
    set lines [split [string trimright [read $channel]] \n]
    close $channel
    foreach {name next} $inserted {
        set name [string map {\\ ""} $name]
        set next [string map {\\ ""} $next]
        set index [lsearch -exact $lines "  $next"]
        if {$index < 0} { error "eco: $next is in no chain of $start" }
        set lines [linsert $lines $index "  $name"]
        set lines [step_chain_count $lines $index 1]
    }
    foreach name $removed {
        set name [string map {\\ ""} $name]
        set index [lsearch -exact $lines "  $name"]
        if {$index < 0} { error "eco: $name is in no chain of $start" }
        set lines [lreplace $lines $index $index]
        set lines [step_chain_count $lines [expr {$index - 1}] -1]
    }
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
}

# ==============================================================================
# Logic of the start
# ==============================================================================

# The gate behind a net through buffers and inverters, with the polarity of
# the net against that gate's output (0 for the same)
proc logic_source {net} {
    set polarity 0
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "eco: net [$net getName] has no driving cell" }
        set master [[$driver getMaster] getName]
        if {[regexp {__(clk)?buf_\d+$} $master]} {
            set net [pin_net $driver A]
        } elseif {[regexp {__((clk)?inv|bufinv)_\d+$} $master]} {
            set net [pin_net $driver A]
            set polarity [expr {!$polarity}]
        } else {
            return [list $driver $polarity]
        }
    }
    error "eco: net [$net getName] has no gate within 32 buffers"
}

# Signal loads of a net; antenna diodes do not count.
proc signal_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[string match *__diode_* [[[$iterm getInst] getMaster] getName]]} continue
        lappend loads $iterm
    }
    concat $loads [$net getBTerms]
}

# Combinational cells whose outputs drive nothing
proc unloaded_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] || [$master getType] ne "CORE"} continue
        set outputs 0
        set used 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net ne "NULL" && [llength [signal_loads $net]]} { set used 1 }
        }
        if {$outputs && !$used} { lappend cells $inst }
    }
    return $cells
}

# Names of the nets on a cell's signal pins
proc cell_nets {inst} {
    set names {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend names [$net getName] }
    }
    return $names
}

# Removes the combinational cells that an edit left driving nothing, with the
# antenna diodes on their nets, pass by pass up their cones. Cells in keep
# drove nothing at the start and stay. Returns the names of the removed cells
# and adds the nets that lost a pin to the list in nets_var.
proc sweep_dead_cells {keep nets_var} {
    upvar $nets_var touched
    set block [ord::get_db_block]
    set kept [dict create]
    foreach name $keep { dict set kept $name 1 }
    set removed {}
    while {1} {
        set dead {}
        foreach inst [unloaded_cells] {
            if {![dict exists $kept [$inst getName]]} { lappend dead $inst }
        }
        if {![llength $dead]} break
        foreach inst $dead {
            lappend removed [$inst getName]
            set nets [cell_nets $inst]
            lappend touched {*}$nets
            odb::dbInst_destroy $inst
            foreach name $nets {
                set net [$block findNet $name]
                foreach iterm [$net getITerms] {
                    set other [$iterm getInst]
                    if {[string match *__diode_* [[$other getMaster] getName]]} {
                        lappend removed [$other getName]
                        odb::dbInst_destroy $other
                    }
                }
                if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
            }
        }
    }
    return $removed
}

# ==============================================================================
# Routed slew
# ==============================================================================

# A kit cell of the same function at least twice as strong
proc stronger_master {master} {
    if {![regexp {^(sky130_fd_sc_hd__\w+)_(\d+)$} $master all function size]} { return "" }
    foreach candidate {2 4 8 12 16} {
        if {$candidate < 2 * $size} continue
        set stronger [[ord::get_db] findMaster ${function}_$candidate]
        if {$stronger ne "NULL"} { return $stronger }
    }
    return ""
}

# Sign-off's extraction read long nets of ECO 2 5 to 7 % slower than the
# flow's (run 30), so every net is held to 90 % of the slew limit. A round
# makes each driver over it at least twice as strong, which adds no cell,
# and routes its nets again.
proc hold_routed_slew {prefix out_dir limit} {
    global RCX_RULES MIN_ROUTING_LAYER MAX_ROUTING_LAYER DIODE_CELL ANTENNA_RATIO_MARGIN
    set block [ord::get_db_block]
    for {set round 1} {$round <= 3} {incr round} {
        extract_parasitics -ext_model_file $RCX_RULES
        write_spef $out_dir/routed_$round.spef
        read_spef  $out_dir/routed_$round.spef
        set_max_transition $limit [current_design]
        report_check_types -max_slew -violators > $out_dir/electrical_margin_$round.rpt
        set_max_transition 1.5 [current_design]

        set channel [open $out_dir/electrical_margin_$round.rpt]
        set report [read $channel]
        close $channel
        set drivers [dict create]
        foreach {all pin} [regexp -all -line -inline {^(\S+/\S+)\s.*VIOLATED} $report] {
            foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"] {
                dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
            }
        }
        puts "$prefix: slew round $round, [dict size $drivers] drivers over $limit ns"
        if {![dict size $drivers]} break

        set resized {}
        global_route -start_incremental
        foreach name [dict keys $drivers] {
            set inst [$block findInst $name]
            set master [stronger_master [[$inst getMaster] getName]]
            if {$master eq ""} {
                puts "$prefix: no stronger cell for $name"
                continue
            }
            puts "$prefix: $name to [$master getName]"
            $inst swapMaster $master
            lappend resized $inst
        }
        if {![llength $resized]} {
            global_route -end_incremental
            break
        }
        legalize_new_cells $resized
        unroute_nets_of $resized
        global_route -end_incremental -congestion_report_file $out_dir/congestion_$round.rpt
        detailed_route -output_drc $out_dir/drc.rpt \
            -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER
        if {[check_antennas -report_file $out_dir/antenna_$round.rpt]} {
            repair_antennas $DIODE_CELL -ratio_margin $ANTENNA_RATIO_MARGIN
            detailed_route -output_drc $out_dir/drc.rpt \
                -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER
        }
        check_antennas -report_file $out_dir/antenna.rpt
    }
}

# ==============================================================================
# Change report
# ==============================================================================

# Cells added, moved, resized and removed against the start, fill aside
proc report_changes {file start_cells start_masters start_places} {
    set report [open $file w]
    set counts [dict create added 0 moved 0 resized 0 removed 0]
    set present [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        dict set present $name 1
        if {[string match *__fill_* $master]} continue
        if {![dict exists $start_masters $name]} {
            dict incr counts added
            puts $report [format "added    %-40s %s" $name $master]
            continue
        }
        if {[dict get $start_masters $name] ne $master} {
            dict incr counts resized
            puts $report [format "resized  %-40s %s" $name $master]
        }
        if {[dict get $start_places $name] ne [$inst getLocation]} {
            dict incr counts moved
            puts $report [format "moved    %-40s" $name]
        }
    }
    foreach name $start_cells {
        if {![dict exists $present $name]} {
            dict incr counts removed
            puts $report [format "removed  %-40s" $name]
        }
    }
    dict for {kind count} $counts { puts $report [format "%-8s %6d" $kind $count] }
    close $report
    return $counts
}
