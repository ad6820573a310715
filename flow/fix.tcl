# ------------------------------------------------------------------------------
# fix.tcl                 Stall fix, lane results flushed after an abort
# ------------------------------------------------------------------------------

set flow [file dirname [info script]]
source $flow/settings/design.tcl
source $flow/settings/cts.tcl
source $flow/settings/route.tcl
source $flow/settings/power_grid.tcl
source $flow/settings/finish.tcl
source $flow/settings/eco.tcl
source $flow/checks.tcl
source $flow/timing_reports.tcl
source $flow/eco_edit.tcl

set out_dir $::env(STAGE_DIR)
file mkdir $out_dir

set_thread_count $THREADS
read_db $::env(START_DB)
set block [ord::get_db_block]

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
set start_worst_slack [sta::worst_slack -max]

# The start with both ECOs is a final database, so its fill comes out first.
remove_fillers

set start_cells   [cell_names]
set start_masters [dict create]
set start_places  [dict create]
foreach inst [$block getInsts] {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
    dict set start_places  [$inst getName] [$inst getLocation]
}
set flops [scan_flops]

global_route -start_incremental

# ==============================================================================
# Signals of the start
# ==============================================================================

set abort [block_register u_sequencer.solve_abort]

set names [lsort [lmap cell [get_cells -quiet {g_lane*.u_lane.result_valid$_*}] { get_full_name $cell }]]
if {![llength $names]} { error "fix: no lane result_valid register" }
set results [lmap name $names { $block findInst $name }]
set lanes [llength $results]
puts "fix: $lanes lane result registers"

# The counter stands at the centre of the box around the lanes' result
# registers, which halves the longest wire to a lane, and takes the copy of
# the abort nearest to it.
set xs [lmap register $results { lindex [centre $register] 0 }]
set ys [lmap register $results { lindex [centre $register] 1 }]
set counter_place [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
set ports [dict create abort [nearest_copy [pin_net $abort Q] {*}$counter_place]]
puts "fix: abort from [[dict get $ports abort] getName]"

# Each lane's gate takes the place of the first buffer or inverter after its
# result register, which drives every load of the valid, so that the valid
# itself gains no level: a nand2 for an inverter, a nand2 and an inverter of
# the buffer's size for a buffer. Scan links stay on the register's own
# output, so that the chains shift the register and not the flushed value.
set lane_cells {}
set gate_places [dict create]
set moved_scan_nets {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set register [lindex $results $lane]
    set valid [pin_net $register Q]
    set loads {}
    foreach iterm [$valid getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "SCD"} { lappend loads $iterm }
    }
    if {[llength $loads] != 1 || [llength [$valid getBTerms]]} {
        error "fix: lane $lane valid drives [llength $loads] cells, not one buffer or inverter"
    }
    set first [[lindex $loads 0] getInst]
    set master [[$first getMaster] getName]
    if {![regexp {__(clk)?(buf|inv)_(\d+)$} $master all clock kind size]} {
        error "fix: lane $lane valid drives a $master, not a buffer or inverter"
    }
    set output [pin_net $first [expr {$kind eq "buf" ? "X" : "Y"}]]
    dict set ports valid_$lane $valid
    dict set ports out_$lane $output
    dict set gate_places $lane [centre $first]
    puts "fix: lane $lane gate in place of [$first getName] ($master)"
    odb::dbInst_destroy $first
    if {$kind eq "inv"} {
        append lane_cells [subst {
            valid_gate_$lane   nand2_4   {A valid_$lane B idle_lanes Y out_$lane}
        }]
        set inverted 1
    } else {
        append lane_cells [subst {
            valid_gate_$lane   nand2_4   {A valid_$lane B idle_lanes Y valid_n_$lane}
            valid_drive_$lane  inv_$size {A valid_n_$lane Y out_$lane}
        }]
        set inverted 0
    }

    dict for {name polarity} [signal_copies $output] {
        set net [$block findNet $name]
        if {[llength [$net getBTerms]]} { error "fix: copy $name of lane $lane valid drives a port" }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "SCD"} continue
            if {$polarity != $inverted} {
                error "fix: scan link [[$iterm getInst] getName] takes lane $lane valid inverted"
            }
            $iterm disconnect
            $iterm connect $valid
            lappend moved_scan_nets $net
            puts "fix: scan link [[$iterm getInst] getName] moved from $name to [$valid getName]"
        }
    }
}

# ==============================================================================
# Gate logic
# ==============================================================================

# Flush counter: loaded with LANE_LATENCY (6) on the abort, then counting
# down to 0, and flushing while it is not 0. With the count as c2 c1 c0:
#   idle  = !(c2 | c1 | c0)
#   next0 = !(abort | c0 | idle)
#   next1 = abort | c1 & c0 | !c1 & !c0 & c2
#   next2 = abort | c2 & c1 | c2 & c0
# The lanes' result valid met setup by only 1.5 ns and the lanes stand up to
# 0.3 mm from the counter, so idle reaches their gates through a strong
# buffer. A copy of the counter beside each lane would be faster, but the
# equivalence check finds no partner for copied registers and gives no
# answer.
set counter_cells {
    flush_flop_0   sdfrtp_2  {D next0 Q count0}
    flush_flop_1   sdfrtp_2  {D next1 Q count1}
    flush_flop_2   sdfrtp_2  {D next2 Q count2}
    idle           nor3_2    {A count0 B count1 C count2 Y idle}
    idle_buffer    buf_16    {A idle X idle_lanes}
    next_0         nor3_1    {A abort B count0 C idle Y next0}
    from_four      nor3b_1   {A count1 B count0 C_N count2 Y from_four}
    next_1         a211o_1   {A1 count1 A2 count0 B1 from_four C1 abort X next1}
    next_2         a221o_1   {A1 count2 A2 count1 B1 count2 B2 count0 C1 abort X next2}
}

set counter [add_cells fix $counter_cells $ports]

# The counter's flops and outputs take the names that synthesis gives the
# RTL's flush_count. The equivalence check pairs registers by name, and in the
# revision with both ECOs it found no partner for them under other names.
for {set bit 0} {$bit < 3} {incr bit} {
    [$block findInst fix_flush_flop_$bit] rename "flush_count\\\[$bit\\\]\$_DFFE_PP0P_"
    [$block findNet fix_net_count$bit] rename "flush_count\\\[$bit\\\]"
}
dict set ports idle_lanes [$block findNet fix_net_idle_lanes]
set gates [add_cells fix $lane_cells $ports]
set fix_cells [concat $counter $gates]
puts "fix: [llength $counter] counter and [llength $gates] lane gate cells added"

# ==============================================================================
# Placement, clock leaf and scan chain
# ==============================================================================

foreach inst $counter {
    $inst setLocation {*}$counter_place
    $inst setPlacementStatus PLACED
}
foreach gate $gates {
    regexp {_(\d+)$} [$gate getName] all lane
    $gate setLocation {*}[dict get $gate_places $lane]
    $gate setPlacementStatus PLACED
}
legalize_new_cells $fix_cells

# Root of the synchronized core reset, up through its buffers. Each new reset
# pin takes the buffer of that tree that lies nearest.
set core_reset [buffer_root [pin_net $abort RESET_B]]
foreach register $results {
    if {[[buffer_root [pin_net $register RESET_B]] getName] ne [$core_reset getName]} {
        error "fix: [$register getName] and the sequencer have different resets"
    }
}

# The chain takes a new flop ahead of its nearest flop, and the clock the leaf
# whose buffer lies nearest, which need not be that flop's.
set chain_places {}
foreach inst $fix_cells {
    if {![[$inst getMaster] isSequential]} continue
    set name [$inst getName]
    [$inst findITerm RESET_B] connect [nearest_copy $core_reset {*}[centre $inst]]
    set next [join_leaf_and_chain $inst $abort $flops]
    hang_on_nearest_leaf $inst $abort $flops
    lappend chain_places [string map {\\ ""} $name] $next
    puts "fix: $name at [centre $inst] on [[pin_net $inst CLK] getName], ahead of $next"
}
check_cells $fix_cells

write_chain_list $::env(SCAN_CHAINS) $out_dir/scan_chains.txt $chain_places {}

# ==============================================================================
# Flops of the late changes beside their leaf buffers
# ==============================================================================

# A flop that a late change hangs on an existing leaf adds its own branch to
# that leaf's wire, and the leaf's slew rises at every sink. ECO 2's copy
# flops, placed among their lane gates, stand up to 136 um from their leaf
# buffers and brought the typical clock slew to within 1.3 ps of its limit
# (run 31). Every flop of a late change that stands farther from its leaf
# buffer than 95 % of the block's flops (40 um) is moved next to it.
set leaf_distance_limit 40.0

set far_flops {}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    if {![regexp {^(eco2_|fix_|flush_count)} [$inst getName]]} continue
    set leaf_buffer ""
    foreach iterm [[pin_net $inst CLK] getITerms] {
        if {[$iterm isOutputSignal]} { set leaf_buffer [$iterm getInst] }
    }
    lassign [centre $inst] x y
    lassign [centre $leaf_buffer] buffer_x buffer_y
    set distance [expr {double(abs($x - $buffer_x) + abs($y - $buffer_y)) / $dbu}]
    if {$distance <= $leaf_distance_limit} continue
    $inst setLocation [expr {$buffer_x - [[$inst getMaster] getWidth] / 2}] $buffer_y
    $inst setPlacementStatus PLACED
    lappend far_flops $inst
    puts [format "fix: %s %.1f um from %s, moved beside it" [$inst getName] $distance [$leaf_buffer getName]]
}
if {[llength $far_flops]} { legalize_new_cells $far_flops }

# ==============================================================================
# Timing repair of the touched paths
# ==============================================================================

repair_design

# The flush adds about 1.4 ns to the lanes' result valid, which had 1.5 ns.
# Paths through the change are repaired to 0.45 ns, because sign-off read
# the late changes' paths 0.1 to 0.15 ns slower than this flow (runs 23 and
# 31). The start's own worst slack caps the margin, so that no path of the
# start is repaired.
set fix_setup_margin [expr {min(0.45, $start_worst_slack)}]
puts [format "fix: setup margin %.3f ns" $fix_setup_margin]
repair_timing -setup -setup_margin $fix_setup_margin -few_cells -skip_pin_swap \
    -skip_gate_cloning -skip_cell_moves -skip_last_gasp -skip_size_down

# A scan link moved onto a result register's own output met hold at ff by
# only 40 ps. No end of either start lies under 70 ps at ff, so this margin
# pads only the paths of the change.
set fix_hold_margin 0.05
repair_timing -hold -hold_margin $fix_hold_margin -hold_missed_only

set added [cells_since $start_cells]
legalize_new_cells $added

# ==============================================================================
# Incremental routing
# ==============================================================================

set touched [concat $added $far_flops]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_masters $name]} continue
    if {[dict get $start_masters $name] ne [[$inst getMaster] getName]} { lappend touched $inst }
}
set unrouted [unroute_nets_of $touched]

# Copies of a result valid that lost a scan link keep a branch to it.
foreach net [lsort -unique $moved_scan_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
    }
}
puts "fix: wires of $unrouted nets removed"

global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt

detailed_route -output_drc $out_dir/drc.rpt \
    -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER

if {[check_antennas -report_file $out_dir/antenna_first.rpt]} {
    repair_antennas $DIODE_CELL -ratio_margin $ANTENNA_RATIO_MARGIN
    detailed_route -output_drc $out_dir/drc.rpt \
        -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER
}
check_antennas -report_file $out_dir/antenna.rpt

# ==============================================================================
# Routed slew
# ==============================================================================

# Every net is held to 90 % of the slew limit, as in both starts.
hold_routed_slew fix $out_dir 1.35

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
# Change report
# ==============================================================================

set counts [report_changes $out_dir/changes.rpt $start_cells $start_masters $start_places]
puts "fix: $counts"

# ==============================================================================
# Checkpoint
# ==============================================================================

write_db      $out_dir/$DESIGN_NAME.odb
write_def     $out_dir/$DESIGN_NAME.def
write_verilog -remove_cells [concat $TAP_CELL_NAME $FILL_CELLS] $out_dir/$DESIGN_NAME.v

# ==============================================================================
# Routed timing
# ==============================================================================

extract_parasitics -ext_model_file $RCX_RULES
write_spef $out_dir/$DESIGN_NAME.spef
read_spef  $out_dir/$DESIGN_NAME.spef
report_corner_slacks $out_dir/slack.rpt $corners
report_checks -path_delay max -through [get_pins fix_valid_gate_*/Y] -digits 3 > $out_dir/flush_path.rpt
report_checks -path_delay max -to [get_pins {flush_count*/D}] -digits 3 > $out_dir/counter_path.rpt
report_checks -path_delay min -through [get_pins {fix_*/* flush_count*/*}] -digits 3 > $out_dir/hold_path.rpt
report_checks -path_delay max -group_path_count 20 -format end > $out_dir/setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out_dir/hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
set_max_transition 1.35 [current_design]
report_check_types -max_slew -violators > $out_dir/electrical_margin.rpt
set_max_transition 1.5 [current_design]
report_clock_arrivals $out_dir/clock_arrivals.rpt $corners
