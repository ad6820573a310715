# ------------------------------------------------------------------------------
# repair.tcl              Slot-timing repair on a routed 1.1 layout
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
set start_unloaded [lmap inst [unloaded_cells] { $inst getName }]

# The late-change budget counts against the layout that the whole change of
# the revision started from, read from its DEF, fill aside.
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
if {![llength $frozen_cells]} { error "repair: no component in $::env(FROZEN_DEF)" }

set flops [scan_flops]

global_route -start_incremental

# ==============================================================================
# Signals of the start
# ==============================================================================

set ports [dict create]
foreach {port register} {
    stage[0]          u_sequencer.stage[0]
    stage[1]          u_sequencer.stage[1]
    stage[2]          u_sequencer.stage[2]
    stage[3]          u_sequencer.stage[3]
    field_ready[0]    u_sequencer.field_ready[0]
    field_ready[1]    u_sequencer.field_ready[1]
    field_overrun[0]  u_sequencer.field_overrun[0]
    field_overrun[1]  u_sequencer.field_overrun[1]
    field_late[0]     u_sequencer.field_late[0]
    field_late[1]     u_sequencer.field_late[1]
    running           u_sequencer.mode_q[1]
    ready_q           u_sequencer.ready_q
    slot_start        u_ant_rx.slot_start
    df2_start         u_ant_rx.df2_start
    chip_valid        u_ant_rx.chip_valid
    port_valid        u_ant_rx.port_valid
    port_user_0       u_ant_rx.port_user[0]
    port_user_1       u_ant_rx.port_user[1]
} {
    dict set ports $port [pin_net [block_register $register] Q]
}
set ready_q [block_register u_sequencer.ready_q]

# Nets that lose or gain a pin, routed again at the end
set changed_nets {}

# ------------------------------------------------------------------------------
# Beat select of the antenna port
# ------------------------------------------------------------------------------

# The port takes a beat when the select is high, the memory initialization is
# over and the beat opens or continues a field. The select is one o21ai gate,
# expect_slot ? COMMIT : running, built from a nand2 of expect_slot and COMMIT.
# Both go, with the expect_slot flop. The new select is a first beat of DF1 ?
# COMMIT : running in the next cycle, whose select input comes from the port
# registers and so arrives last: it is built by hand, two levels deep.
set expect   [block_register u_sequencer.expect_slot]
set expect_q [pin_net $expect Q]
set commit   [block_register u_regs.control_q]

if {[llength [$expect_q getBTerms]]} { error "repair: expect_slot drives a port" }
set select ""
foreach iterm [$expect_q getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__o21ai_\d+$} $master]} {
        if {$select ne ""} { error "repair: two o21ai gates read expect_slot" }
        set select $inst
    }
}
if {$select eq ""} { error "repair: no o21ai gate reads expect_slot" }
if {[[pin_net $select A2] getName] ne [$expect_q getName]} { error "repair: the select reads expect_slot on A1" }

lassign [logic_source [pin_net $select A1]] source inverted
if {$source ne [block_register {u_sequencer.mode_q[1]}] || !$inverted} {
    error "repair: the select's A1 is not the inverted running flag but [$source getName]"
}
lassign [logic_source [pin_net $select B1]] select_nand inverted
if {![regexp {__nand2_\d+$} [[$select_nand getMaster] getName]] || $inverted} {
    error "repair: the select's B1 comes from [[$select_nand getMaster] getName]"
}
set nand_inputs [lsort [list [[pin_net $select_nand A] getName] [[pin_net $select_nand B] getName]]]
set commit_input [lindex [lsearch -inline -all -not -exact $nand_inputs [$expect_q getName]] 0]
lassign [logic_source [$block findNet $commit_input]] source inverted
if {[$source getName] ne [$commit getName] || $inverted} {
    error "repair: the select's nand reads [$source getName], not COMMIT"
}
if {[llength [signal_loads [pin_net $select_nand Y]]] != 1} { error "repair: the select's nand has other loads" }

set select_net [pin_net $select Y]
dict set ports take_select $select_net
puts "repair: select [$select getName] on [$select_net getName], nand [$select_nand getName]"
lappend changed_nets {*}[cell_nets $select] {*}[cell_nets $select_nand]
odb::dbInst_destroy $select
odb::dbInst_destroy $select_nand

# ------------------------------------------------------------------------------
# Enable of the LATE_FILTER counter
# ------------------------------------------------------------------------------

# The counter adds one while its enable gate, a nand3 of the filter's start,
# its lateness and the counter's own not-saturated term, is low. A nand2 of
# the repair's late event and that term takes its place.
set count0  [block_register {u_sequencer.late_filter[0]}]
set count15 [block_register {u_sequencer.late_filter[15]}]
set count15_q [pin_net $count15 Q]

set enable ""
lassign [logic_source [pin_net $count0 D]] count0_gate inverted
foreach iterm [$count0_gate getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
    lassign [logic_source [$iterm getNet]] source inverted
    if {[regexp {__nand3_\d+$} [[$source getMaster] getName]]} { set enable $source }
}
if {$enable eq ""} { error "repair: no nand3 enable ahead of LATE_FILTER bit 0" }

set not_saturated ""
foreach pin {A B C} {
    set net [pin_net $enable $pin]
    lassign [logic_source $net] source inverted
    foreach iterm [$source getITerms] {
        if {![$iterm isOutputSignal] && [$iterm getNet] eq $count15_q} {
            if {![regexp {__nand4_\d+$} [[$source getMaster] getName]] || $inverted} {
                error "repair: the enable's saturation term is [[$source getMaster] getName], inverted $inverted"
            }
            set not_saturated $net
        }
    }
}
if {$not_saturated eq ""} { error "repair: the enable [$enable getName] has no saturation term" }
dict set ports not_saturated $not_saturated
dict set ports enable_n [pin_net $enable Y]
puts "repair: LATE_FILTER enable [$enable getName], saturation on [$not_saturated getName]"
lappend changed_nets {*}[cell_nets $enable]
odb::dbInst_destroy $enable

# ------------------------------------------------------------------------------
# Field flags
# ------------------------------------------------------------------------------

# Each field's late flag takes its next value from the repair.
set flag_flops {}
foreach field {0 1} {
    set flop [block_register "u_sequencer.field_late\[$field\]"]
    set net [odb::dbNet_create $block "repair_net_field_late_next_$field"]
    set d [$flop findITerm D]
    lappend changed_nets [[$d getNet] getName]
    $d disconnect
    $d connect $net
    dict set ports "field_late_next\[$field\]" $net
    lappend flag_flops $flop
}

# ==============================================================================
# Lead counter and gate logic
# ==============================================================================

# The counter's flops take the names that synthesis gives the RTL's
# lead_count and lead_field, since equivalence pairs registers by name.
set lead_cells {}
for {set bit 0} {$bit < 10} {incr bit} {
    append lead_cells [subst {
        lead_flop_$bit   sdfrtp_1  {D lead_count_next\\\[$bit\\\] Q lead_count\\\[$bit\\\]}
    }]
}
append lead_cells {
    field_flop       sdfrtp_1  {D lead_field_next Q lead_field}
    count_enable     nand2_1   {A late_event B not_saturated Y enable_n}
}
set lead [add_cells repair $lead_cells $ports]
for {set bit 0} {$bit < 10} {incr bit} {
    [$block findInst repair_lead_flop_$bit] rename "u_sequencer.lead_count\\\[$bit\\\]\$_DFFE_PP0P_"
    set net [$block findNet "repair_net_lead_count\[$bit\]"]
    $net rename "u_sequencer.lead_count\\\[$bit\\\]"
    dict set ports "lead_count\[$bit\]" $net
    dict set ports "lead_count_next\[$bit\]" [$block findNet "repair_net_lead_count_next\[$bit\]"]
}
[$block findInst repair_field_flop] rename "u_sequencer.lead_field\$_DFFE_PP0P_"
[$block findNet repair_net_lead_field] rename "u_sequencer.lead_field"
dict set ports lead_field      [$block findNet u_sequencer.lead_field]
dict set ports lead_field_next [$block findNet repair_net_lead_field_next]
dict set ports late_event      [$block findNet repair_net_late_event]

# The select's cells stand at the gate that reads the select in the antenna
# port. The port registers lie 2.4 mm west of it, at the antenna pins, so each
# input is taken from its copy nearest to that gate, behind the repeaters
# that the port's own logic already uses, and not from a new branch. The
# first-beat term leaves the port registers as a nand2 of the valid and
# ant_tuser[0], and its copies are taken.
set select_load [[lindex [signal_loads $select_net] 0] getInst]
set select_place [centre $select_load]
set select_ports $ports
foreach port {port_user_1 chip_valid slot_start running ready_q} {
    dict set select_ports $port [nearest_copy [dict get $ports $port] {*}$select_place]
}
set first_terms {}
foreach iterm [[dict get $ports port_valid] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![regexp {__nand2_\d+$} [[$inst getMaster] getName]]} continue
    set inputs [list [[pin_net $inst A] getName] [[pin_net $inst B] getName]]
    if {[[dict get $ports port_user_0] getName] in $inputs} { lappend first_terms [pin_net $inst Y] }
}
if {[llength $first_terms] != 1} { error "repair: [llength $first_terms] nand2 gates of the port's valid and first flag" }
dict set select_ports first_n [nearest_copy [lindex $first_terms 0] {*}$select_place]
dict set select_ports commit [nearest_copy [pin_net $commit Q] {*}$select_place]

set select_cells {
    slot_first     and2_1    {A slot_start B ready_q X slot_first}
    running_next   mux2_1    {A0 running A1 chip_valid S slot_first X running_next}
    slot_beat      nor2_2    {A first_n B port_user_1 Y slot_beat}
    take_select    mux2_4    {A0 running_next A1 commit S slot_beat X take_select}
}
set select_logic [add_cells repair $select_cells $select_ports]

# The next values and the late event, from synthesis
set logic [add_cells repair_slot [read_part $::env(PART_NETLIST)] $ports]
lappend logic {*}$select_logic
set repair_cells [concat $lead $logic]
puts "repair: [llength $lead] counter and [llength $logic] logic cells added"

# ==============================================================================
# Dead logic of the start
# ==============================================================================

# The expect_slot flop leaves its chain: the flop after it takes its scan
# input. Its next-value logic, the nominal filter deadlines and the old
# enable's terms then drive nothing and are removed.
set expect_name [$expect getName]
set expect_scan_in [pin_net $expect SCD]
lappend changed_nets {*}[cell_nets $expect]
set expect_loads {}
foreach iterm [$expect_q getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getName] ne "SCD"} {
        lappend expect_loads [[$iterm getInst] getName]
        continue
    }
    $iterm disconnect
    $iterm connect $expect_scan_in
    puts "repair: scan link [[$iterm getInst] getName] moved to [$expect_scan_in getName]"
}
set flops [lmap entry $flops { if {[lindex $entry 0] eq $expect} continue; set entry }]
odb::dbInst_destroy $expect
odb::dbNet_destroy $expect_q

set swept [sweep_dead_cells $start_unloaded changed_nets]
puts "repair: [llength $swept] cells without loads removed"

# Only the flop's own next-value logic read it.
foreach name $expect_loads {
    if {[$block findInst $name] ne "NULL"} { error "repair: $name read expect_slot and stays" }
}
foreach name [lsort -unique $changed_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
}
set channel [open $out_dir/swept.rpt w]
foreach name [lsort $swept] { puts $channel $name }
close $channel

# ==============================================================================
# Placement, reset, clock leaves and scan chains
# ==============================================================================

place_near_cone $repair_cells

foreach name {repair_slot_first repair_running_next repair_slot_beat repair_take_select} {
    set inst [$block findInst $name]
    $inst setLocation {*}$select_place
    $inst setPlacementStatus PLACED
}
legalize_new_cells $repair_cells

# The new flops get a reset buffer of their own beside them, fed from the
# nearest copy of the core reset, so that no branch of the start gains their
# pins (run 41).
set lead_flops {}
foreach inst $repair_cells {
    if {[[$inst getMaster] isSequential]} { lappend lead_flops $inst }
}
set core_reset [buffer_root [pin_net $ready_q RESET_B]]
set lead_place [mean_place $lead_flops]
dict set ports reset_source [nearest_copy $core_reset {*}$lead_place]
set reset_buffer [add_cells repair {reset_buffer buf_4 {A reset_source X lead_reset}} $ports]
$reset_buffer setLocation {*}$lead_place
$reset_buffer setPlacementStatus PLACED
legalize_new_cells $reset_buffer
lappend repair_cells $reset_buffer
set lead_reset [$block findNet repair_net_lead_reset]

set chain_places {}
foreach inst $lead_flops {
    [$inst findITerm RESET_B] connect $lead_reset
    set next [join_leaf_and_chain $inst $ready_q $flops]
    hang_on_nearest_leaf $inst $ready_q $flops
    lappend chain_places [string map {\\ ""} [$inst getName]] $next
    puts "repair: [$inst getName] at [centre $inst] on [[pin_net $inst CLK] getName], ahead of $next"
}
check_cells $repair_cells
write_chain_list $::env(SCAN_CHAINS) $out_dir/scan_chains.txt $chain_places [list $expect_name]

# A new flop that stands farther from its leaf buffer than 95 % of the
# block's flops (40 um) is moved next to it, as in the stall fix, so that its
# branch does not raise the leaf's slew.
set leaf_distance_limit 40.0
set far_flops {}
set dbu [$block getDbUnitsPerMicron]
foreach inst $lead_flops {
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
    puts [format "repair: %s %.1f um from %s, moved beside it" [$inst getName] $distance [$leaf_buffer getName]]
}
if {[llength $far_flops]} { legalize_new_cells $far_flops }

# ==============================================================================
# Timing repair of the touched paths
# ==============================================================================

repair_design

# Paths through the change are repaired to 0.45 ns, because sign-off read
# the late changes' paths 0.1 to 0.15 ns slower than this flow (runs 23 and
# 31). The start's own worst slack caps the margin, so that no path of the
# start is repaired.
set repair_setup_margin [expr {min(0.45, $start_worst_slack)}]
puts [format "repair: setup margin %.3f ns" $repair_setup_margin]
repair_timing -setup -setup_margin $repair_setup_margin -few_cells -skip_pin_swap \
    -skip_gate_cloning -skip_cell_moves -skip_last_gasp -skip_size_down
repair_timing -hold -hold_margin 0.05 -hold_missed_only

set added [cells_since $start_cells]
legalize_new_cells $added

# ==============================================================================
# Incremental routing
# ==============================================================================

# Every net that lost or gained a pin is routed again: those of new, moved
# and resized cells, and those that the edits and the removed cells left.
set touched [concat $added $far_flops]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_masters $name]} continue
    if {[dict get $start_masters $name] ne [[$inst getMaster] getName]} { lappend touched $inst }
}
set unrouted [unroute_nets_of $touched]
foreach name [lsort -unique $changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr unrouted
}
puts "repair: wires of $unrouted nets removed"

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

# Every net is held to 90 % of the slew limit, as in the start.
hold_routed_slew repair $out_dir 1.35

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
puts "repair: $counts against [file tail [file dirname $::env(FROZEN_DEF)]]"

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
report_checks -path_delay max -through [get_pins {repair_slot_*/* repair_count_enable/Y}] -digits 3 \
    > $out_dir/repair_path.rpt
report_checks -path_delay max -to [get_pins {u_sequencer.lead_*/D}] -digits 3 > $out_dir/counter_path.rpt
report_checks -path_delay min -through [get_pins {repair_*/* u_sequencer.lead_*/*}] -digits 3 > $out_dir/hold_path.rpt
report_checks -path_delay max -group_path_count 20 -format end > $out_dir/setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out_dir/hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
set_max_transition 1.35 [current_design]
report_check_types -max_slew -violators > $out_dir/electrical_margin.rpt
set_max_transition 1.5 [current_design]
report_clock_arrivals $out_dir/clock_arrivals.rpt $corners
