# ------------------------------------------------------------------------------
# place.tcl               Placement, scan stitching and placed timing
# ------------------------------------------------------------------------------

set flow [file dirname [info script]]
source $flow/settings/design.tcl
source $flow/settings/scan.tcl
source $flow/settings/place.tcl
source $flow/checks.tcl

set out_dir $::env(STAGE_DIR)
file mkdir $out_dir

set_thread_count $THREADS
read_db $::env(START_DB)
read_liberty $SLOW_LIB_FILES
foreach lib $ADDITIONAL_LIBS { read_liberty $lib }
read_constraints $SDC_FILE

set ::env(MIN_ROUTING_LAYER) $MIN_ROUTING_LAYER
set ::env(MAX_ROUTING_LAYER) $MAX_ROUTING_LAYER
set ::env(MIN_CLK_ROUTING_LAYER) $MIN_CLK_ROUTING_LAYER
source $PLATFORM_DIR/setRC.tcl

set block [ord::get_db_block]

# ==============================================================================
# First global placement
# ==============================================================================

global_placement -density $PLACE_DENSITY

# ==============================================================================
# Density of the per-user results
# ==============================================================================

# The result registers of the per-user task and the normalize logic that reads
# all of them in one cycle carry about 1.5 times the band's horizontal wiring.
# Their first places get a lower density, and placement goes on from there.
set results_box {}
foreach inst [$block getInsts] {
    if {![string match $RESULT_REGISTERS [string map {\\ ""} [$inst getName]]]} continue
    set box [$inst getBBox]
    if {![llength $results_box]} {
        set results_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lassign $results_box x0 y0 x1 y1
        set results_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                              [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
}
if {![llength $results_box]} { error "place: no instance matches $RESULT_REGISTERS" }

# A blockage's maximum density is the share of its area open to cells, which
# the placer then fills to its own target.
set results_blockage [odb::dbBlockage_create $block {*}$results_box]
$results_blockage setMaxDensity [expr {100.0 * $RESULT_DENSITY / $PLACE_DENSITY}]
puts "place: density $RESULT_DENSITY over\
      [lmap value $results_box { expr {$value / double([$block getDefUnits])} }] um"
global_placement -incremental -density $PLACE_DENSITY

# ==============================================================================
# Scan stitching
# ==============================================================================

# The clock port behind a clock pin, through buffers and clock gates.
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; break }
        }
        if {$driver eq ""} { return "" }
        set next ""
        foreach iterm [$driver getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getMTerm] getName] eq "CLK" || $next eq ""} { set next [$iterm getNet] }
        }
        if {$next eq ""} { return "" }
        set net $next
    }
    return ""
}

# Database names keep the escapes of the netlist's brackets.
proc first_stage {inst} {
    string match $::SYNCHRONIZER_FIRST_STAGES [string map {\\ ""} [$inst getName]]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops by clock port, with their places after the first placement.
set flops [dict create]
set port_of_net [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__s(df|edf)} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $port_of_net $net]} { dict set port_of_net $net [clock_port $net] }
    dict lappend flops [dict get $port_of_net $net] [list $inst {*}[centre $inst]]
}

set synchronizer_stages 0
foreach {clock first count} $SCAN_CHAINS {
    foreach entry [dict get $flops $clock] {
        if {[first_stage [lindex $entry 0]]} { incr synchronizer_stages }
    }
}
if {!$synchronizer_stages} {
    error "scan: no flop matches the synchronizer pattern $SYNCHRONIZER_FIRST_STAGES"
}
set chain_clocks [lmap {clock first count} $SCAN_CHAINS { set clock }]
foreach clock [dict keys $flops] {
    if {$clock ni $chain_clocks} {
        error "scan: [llength [dict get $flops $clock]] flops on '$clock' belong to no chain"
    }
}

# Each clock's flops are cut into horizontal bands of equal count, one chain a
# band. A chain runs west along the lower half of its band and back east along
# the upper half, so both of its ends lie near the scan pins on the east edge.
set chains {}
foreach {clock first count} $SCAN_CHAINS {
    set members [lsort -integer -index 2 [dict get $flops $clock]]
    set total   [llength $members]
    set start   0
    for {set index 0} {$index < $count} {incr index} {
        set size [expr {$total / $count + ($index < $total % $count)}]
        set band [lrange $members $start [expr {$start + $size - 1}]]
        set half [expr {$size / 2}]
        set lower [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
        set upper [lsort -integer -increasing -index 1 [lrange $band $half end]]
        set order [lmap entry [concat $lower $upper] { lindex $entry 0 }]

        # A synchronizer's first stage must not drive a scan output.
        set last [expr {[llength $order] - 1}]
        set swap $last
        while {$swap > 0 && [first_stage [lindex $order $swap]]} {
            incr swap -1
        }
        if {$swap != $last} {
            set order [lreplace $order $swap $swap [lindex $order $last]]
            set order [lreplace $order $last $last [lindex $order $swap]]
        }

        lappend chains [expr {$first + $index}] $clock $order
        incr start $size
    }
}

proc q_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# Removes a cell whose outputs no longer drive anything, and then its drivers.
proc remove_dangling {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} return
        } else {
            lappend inputs $net
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            $iterm disconnect
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { remove_dangling [$iterm getInst] }
        }
    }
}

set report [open $out_dir/scan_chains.txt w]
foreach {chain clock order} $chains {
    set scan_in  [$block findBTerm "$SCAN_IN\[$chain\]"]
    set scan_out [$block findBTerm "$SCAN_OUT\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan: chain $chain has no scan ports" }

    set previous [$scan_in getNet]
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set previous [q_net $inst]
    }

    # The scan output's tie is replaced by the chain's last flop.
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    set drivers {}
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    if {![llength [$old getBTerms]] && [llength [$old getITerms]] == [llength $drivers]} {
        if {![llength $drivers]} { odb::dbNet_destroy $old }
        foreach inst $drivers { remove_dangling $inst }
    }

    puts $report "chain $chain $clock [llength $order] [$scan_in getName] [$scan_out getName]"
    foreach inst $order { puts $report "  [string map {\\ ""} [$inst getName]]" }
}
close $report

# ==============================================================================
# Timing-driven placement and repair
# ==============================================================================

buffer_ports -inputs -outputs

# Ports under case analysis get no buffer from buffer_ports, but they switch
# in the other mode, so each gets one of its own.
set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $name in $clock_ports} continue
    set loads [[$bterm getNet] getITerms]
    if {![llength $loads]} {
        puts "ports: $name drives nothing"
        continue
    }
    set master [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] != 1 || ![regexp {__(buf|clkbuf)_} [$master getName]]} {
        insert_buffer -buffer_cell $PORT_BUFFER_CELL -net [[$bterm getNet] getName] \
            -buffer_name input_[regsub -all {\W} $name _] -net_name [regsub -all {\W} $name _]_buffered
    }
}
global_placement -timing_driven -incremental -density $PLACE_DENSITY

# The legalizer takes a blockage with a maximum density for a hard one, so the
# density blockage goes once global placement is done.
odb::dbBlockage_destroy $results_blockage

estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
detailed_placement

# Legalizing moves the input buffers to their pins, and setup repair can leave
# a net over its limits, so the nets are repaired once more where they lie.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement -verbose

# ==============================================================================
# Checks and reports
# ==============================================================================

check_macros
check_supplies
check_constrained

estimate_parasitics -placement
report_worst_slack -max -digits 3 > $out_dir/wns.rpt
report_tns -max -digits 3         > $out_dir/tns.rpt
report_worst_slack -min -digits 3 > $out_dir/hold.rpt
report_design_area                > $out_dir/area.rpt
report_checks -path_delay max -group_path_count 20 -format end > $out_dir/setup_ends.rpt
report_checks -path_delay max -fields {slew cap fanout} > $out_dir/setup_path.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt

# ==============================================================================
# Checkpoint
# ==============================================================================

write_db      $out_dir/$DESIGN_NAME.odb
write_def     $out_dir/$DESIGN_NAME.def
write_verilog -remove_cells $TAP_CELL_NAME $out_dir/$DESIGN_NAME.v
