# ------------------------------------------------------------------------------
# operand_repair.tcl      Lane operand select of ECO 2, timing repair
# ------------------------------------------------------------------------------

set flow [file dirname [info script]]
source $flow/settings/design.tcl
source $flow/settings/cts.tcl
source $flow/settings/route.tcl
source $flow/settings/power_grid.tcl
source $flow/settings/finish.tcl
source $flow/checks.tcl
source $flow/timing_reports.tcl
source $flow/eco_edit.tcl

set out_dir $::env(STAGE_DIR)
file mkdir $out_dir

set_thread_count $THREADS
read_db $::env(START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ==============================================================================
# Corners and the start's parasitics
# ==============================================================================

set corners {ss ff}
define_corners {*}$corners
read_liberty -corner ss $SLOW_LIB_FILES
read_liberty -corner ff $FAST_LIB_FILES
foreach corner $corners {
    foreach lib $ADDITIONAL_LIBS { read_liberty -corner $corner $lib }
}

set ::clock_tree_built 1
read_constraints $FLOW_SDC_FILE

set ::env(MIN_ROUTING_LAYER) $MIN_ROUTING_LAYER
set ::env(MAX_ROUTING_LAYER) $MAX_ROUTING_LAYER
set ::env(MIN_CLK_ROUTING_LAYER) $MIN_CLK_ROUTING_LAYER
source $PLATFORM_DIR/setRC.tcl

foreach corner $corners { read_spef -corner $corner $::env(SPEF) }
report_corner_slacks $out_dir/slack_start.rpt $corners

# Worst setup slack at the output of each of ECO 2's 24 operand gates, at ss
proc report_operand_slacks {file} {
    set out [open $file w]
    set worst ""
    foreach pin [get_pins {eco2_lane_operand_*/X eco2_lane_operand_*/Y}] {
        set slack [get_property $pin slack_max]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        puts $out [format "%-28s %8.3f" [get_full_name $pin] $slack]
    }
    puts $out [format "worst %8.3f" $worst]
    close $out
    return $worst
}

set start_operand [report_operand_slacks $out_dir/operand_start.rpt]
puts [format "operand: start worst %.3f ns at ss" $start_operand]

# ==============================================================================
# Cells of the start and of the frozen layout
# ==============================================================================

remove_fillers

set start_cells   [cell_names]
set start_masters [dict create]
set start_places  [dict create]
foreach inst [$block getInsts] {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
    dict set start_places  [$inst getName] [$inst getLocation]
}

# The late-change budget counts against the layout with both ECOs, before
# the stall fix, so its components are read from that layout's DEF, fill aside.
set frozen_cells   {}
set frozen_masters [dict create]
set frozen_places  [dict create]
set channel [open $::env(FROZEN_DEF)]
while {[gets $channel line] >= 0} {
    if {[string match "COMPONENTS *" $line]} break
}
while {[gets $channel line] >= 0} {
    if {[string match "END COMPONENTS*" $line]} break
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line all name master x y]} continue
    if {$master in $FILL_CELLS} continue
    lappend frozen_cells $name
    dict set frozen_masters $name $master
    dict set frozen_places  $name [list $x $y]
}
close $channel
if {![llength $frozen_cells]} { error "operand: no component in $::env(FROZEN_DEF)" }

global_route -start_incremental

# ==============================================================================
# Select inputs from the lanes' control flops
# ==============================================================================

# ECO 2 hung each lane's select gate on the lane's acc and first flops
# (control_term[8] and [10]), which stand 216 to 762 um from the gate. The
# branch raised a flop's load to as much as 0.16 pF and its clock to Q by up
# to 0.8 ns, on the flop's own paths into the operand multiplexers too. A
# buffer beside the flop takes over every branch longer than 100 um, so the
# flop drives only its own loads again.
set branch_limit 100.0

set buffers {}
for {set lane 0} {$lane < 3} {incr lane} {
    set select [$block findInst eco2_lane_select_$lane]
    if {$select eq "NULL"} { error "operand: no select gate eco2_lane_select_$lane" }
    foreach {pin bit} {A_N 8 B 10} {
        set register [block_register "g_lane\[$lane\].u_lane.control_term\[$bit\]"]
        set term [pin_net $register Q]
        if {[[pin_net $select $pin] getName] ne [$term getName]} {
            error "operand: [$select getName]/$pin is not on [$term getName]"
        }
        lassign [centre $register] x y
        lassign [centre $select] select_x select_y
        set distance [expr {double(abs($x - $select_x) + abs($y - $select_y)) / $dbu}]
        if {$distance <= $branch_limit} continue

        set buffer [lindex [add_cells operand [subst {
            branch_${lane}_$bit  buf_4  {A term X branch_${lane}_$bit}
        }] [dict create term $term]] 0]
        [$select findITerm $pin] disconnect
        [$select findITerm $pin] connect [pin_net $buffer X]
        $buffer setLocation {*}[$register getLocation]
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
        puts [format "operand: %s %.1f um from %s/%s, buffered" [$register getName] $distance [$select getName] $pin]
    }
}
check_cells $buffers

# ==============================================================================
# Select gates sized for their operand gates
# ==============================================================================

# Each select gate drives the eight operand gates of its lane, 0.04 pF, and
# took 0.95 to 1.15 ns as and3b_1, so it takes the strongest size.
set resized {}
set select_master [[ord::get_db] findMaster sky130_fd_sc_hd__and3b_4]
for {set lane 0} {$lane < 3} {incr lane} {
    set select [$block findInst eco2_lane_select_$lane]
    $select swapMaster $select_master
    lappend resized $select
}

legalize_new_cells [concat $buffers $resized]

# ==============================================================================
# Incremental routing, judged at global route
# ==============================================================================

set touched [concat $buffers $resized]
set unrouted [unroute_nets_of $touched]
puts "operand: wires of $unrouted nets removed"

global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt

estimate_parasitics -global_routing
report_corner_slacks $out_dir/slack_global_route.rpt $corners
set global_operand [report_operand_slacks $out_dir/operand_global_route.rpt]
puts [format "operand: worst %.3f ns at ss at global route" $global_operand]

detailed_route -output_drc $out_dir/drc.rpt \
    -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER

if {[check_antennas -report_file $out_dir/antenna_first.rpt]} {
    repair_antennas $DIODE_CELL -ratio_margin $ANTENNA_RATIO_MARGIN
    detailed_route -output_drc $out_dir/drc.rpt \
        -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER
}
check_antennas -report_file $out_dir/antenna.rpt

# ==============================================================================
# Fill
# ==============================================================================

filler_placement $FILL_CELLS

add_global_connection -net $POWER_NET  -pin_pattern {^VPWR$} -power
add_global_connection -net $POWER_NET  -pin_pattern {^VPB$}
add_global_connection -net $GROUND_NET -pin_pattern {^VGND$} -ground
add_global_connection -net $GROUND_NET -pin_pattern {^VNB$}
global_connect

check_placement -verbose
check_supplies
check_macros

# ==============================================================================
# Change reports
# ==============================================================================

report_changes $out_dir/stage_changes.rpt $start_cells $start_masters $start_places
set counts [report_changes $out_dir/changes.rpt $frozen_cells $frozen_masters $frozen_places]
puts "operand: $counts against the layout with both ECOs"

# ==============================================================================
# Checkpoint
# ==============================================================================

write_db      $out_dir/$DESIGN_NAME.odb
write_def     $out_dir/$DESIGN_NAME.def
write_verilog -remove_cells [concat $TAP_CELL_NAME $FILL_CELLS] $out_dir/$DESIGN_NAME.v
file copy -force $::env(SCAN_CHAINS) $out_dir/scan_chains.txt

# ==============================================================================
# Routed timing
# ==============================================================================

extract_parasitics -ext_model_file $RCX_RULES
write_spef $out_dir/$DESIGN_NAME.spef
read_spef  $out_dir/$DESIGN_NAME.spef
report_corner_slacks $out_dir/slack.rpt $corners
set routed_operand [report_operand_slacks $out_dir/operand.rpt]
puts [format "operand: worst %.3f ns at ss after extraction" $routed_operand]
report_checks -path_delay max -through [get_pins {eco2_lane_operand_*/X eco2_lane_operand_*/Y}] -digits 3 \
    > $out_dir/operand_path.rpt
report_checks -path_delay min -through [get_pins {operand_*/X eco2_lane_select_*/X}] -digits 3 > $out_dir/hold_path.rpt
report_checks -path_delay max -group_path_count 20 -format end > $out_dir/setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out_dir/hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt

# The late changes hold every net to 90 % of the slew limit, since sign-off
# read their long nets 5 to 7 % slower (run 30).
set_max_transition 1.35 [current_design]
report_check_types -max_slew -violators > $out_dir/electrical_margin.rpt
set_max_transition 1.5 [current_design]
report_clock_arrivals $out_dir/clock_arrivals.rpt $corners
