# ------------------------------------------------------------------------------
# eco2.tcl                ECO 2, noise variance on the diagonal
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

# The start is a final database, so its fill comes out first.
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

set ports [dict create]

# AXI4-Lite write and read of register 5 (byte address 0x014)
foreach {name port} {awvalid axil_awvalid wvalid axil_wvalid wstrb0 {axil_wstrb[0]} arvalid axil_arvalid} {
    dict set ports $name [port_signal $port]
}
for {set bit 2} {$bit < 12} {incr bit} {
    dict set ports aw$bit [port_signal "axil_awaddr\[$bit\]"]
    dict set ports ar$bit [port_signal "axil_araddr\[$bit\]"]
}
for {set bit 0} {$bit < 8} {incr bit} {
    dict set ports wdata$bit [port_signal "axil_wdata\[$bit\]"]
}
set write_ready [block_register u_regs.write_ready]
set arready     [block_register u_regs.axil_arready]
dict set ports write_ready [pin_net $write_ready Q]
dict set ports arready     [pin_net $arready Q]
dict set ports cfg_reset   [pin_net $write_ready RESET_B]

# A write of register 5 now answers OKAY, and a read returns the register.
# The new logic sits between each changed register and its old next value.
proc next_value {pattern name} {
    set flop [block_register $pattern]
    set net [pin_net $flop D]
    set new [odb::dbNet_create [ord::get_db_block] eco2_net_$name]
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect $new
    list $net $new
}
lassign [next_value {u_regs.axil_bresp[1]} bresp_next] old new
dict set ports bresp_old $old
dict set ports bresp_new $new
lassign [next_value {u_regs.axil_rresp[1]} rresp_next] old new
dict set ports rresp_old $old
dict set ports rresp_new $new
for {set bit 0} {$bit < 8} {incr bit} {
    lassign [next_value "u_regs.axil_rdata\[$bit\]" rdata_next_$bit] old new
    dict set ports rdata_old$bit $old
    dict set ports rdata_new$bit $new
}

# Slot start of a served or synchronizing slot
set ready_q [block_register u_sequencer.ready_q]
dict set ports slot_start [pin_net [block_register u_ant_rx.slot_start] Q]
dict set ports chip_valid [pin_net [block_register u_ant_rx.chip_valid] Q]
dict set ports ready_q    [pin_net $ready_q Q]

# Pass cursor of the Gram task: bit 8 is valid, bits 4 to 6 the row and
# bit 3 the column group.
set op_valid [block_register {u_task_gram.op_cursor[8]}]
dict set ports valid [pin_net $op_valid Q]
dict set ports group [pin_net [block_register {u_task_gram.op_cursor[3]}] Q]
for {set bit 0} {$bit < 3} {incr bit} {
    dict set ports "row\[$bit\]" [pin_net [block_register "u_task_gram.op_cursor\[[expr {$bit + 4}]\]"] Q]
}

# ==============================================================================
# Accumulator operand of each lane
# ==============================================================================

# The operand multiplexer of bit i gives zero on a sum's first term and is the
# one cell that reads both accumulators' bit i, behind buffers or not. Its
# output is the operand, or its complement where synthesis built an a22oi.
proc copy_loads {net} {
    set cells {}
    dict for {name polarity} [signal_copies $net] {
        if {$polarity} continue
        foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
            if {[$iterm isOutputSignal]} continue
            lappend cells [[$iterm getInst] getName]
        }
    }
    lsort -unique $cells
}

# Combinational cells within a few levels ahead of a register's D pin
proc d_cone {flop levels} {
    set cells [dict create]
    set front [list [pin_net $flop D]]
    for {set level 0} {$level < $levels} {incr level} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isSequential] || [dict exists $cells [$inst getName]]} continue
                dict set cells [$inst getName] 1
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
                }
            }
        }
        set front $next
    }
    return $cells
}

set lanes 3
set operands {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    foreach {field bit} {first 10 acc 8} {
        dict set ports ${field}_$lane [pin_net [block_register "g_lane\[$lane\].u_lane.control_term\[$bit\]"] Q]
    }
    for {set bit 7} {$bit <= 14} {incr bit} {
        set first  [copy_loads [pin_net [block_register "g_lane\[$lane\].u_lane.accumulator_re\[0\]\[$bit\]"] Q]]
        set second [copy_loads [pin_net [block_register "g_lane\[$lane\].u_lane.accumulator_re\[1\]\[$bit\]"] Q]]
        set shared {}
        foreach name $first {
            set inst [$block findInst $name]
            if {$name in $second && ![[$inst getMaster] isSequential]} { lappend shared $inst }
        }
        if {[llength $shared] != 1} { error "eco2: lane $lane bit $bit has [llength $shared] operand cells" }
        set cell [lindex $shared 0]
        set register [block_register "g_lane\[$lane\].u_lane.accumulator_re\[0\]\[$bit\]"]
        if {![dict exists [d_cone $register 6] [$cell getName]]} {
            error "eco2: operand cell [$cell getName] of lane $lane bit $bit is not in the D cone of its accumulator"
        }
        set master [[$cell getMaster] getName]
        if {[string match *__a22o_* $master]} {
            set output X
            set inverted 0
        } elseif {[string match *__a22oi_* $master]} {
            set output Y
            set inverted 1
        } else {
            error "eco2: operand cell [$cell getName] of lane $lane bit $bit is a $master"
        }
        set old [pin_net $cell $output]
        dict set ports operand_old_${lane}_$bit $old
        dict set ports operand_new_${lane}_$bit [split_loads $old eco2_net_operand_${lane}_$bit]
        lappend operands $lane $bit $cell $inverted
        puts "eco2: lane $lane bit $bit operand [$cell getName] ($master)"
    }
}

# ==============================================================================
# Gate logic
# ==============================================================================

# Register 5 on cfg_clk, with its synchronous reset, its write and read
# decode, and the responses; then the detector's copy on core_clk, taken at
# the start of a served or synchronizing slot. Each copy flop is of drive 4,
# since it feeds a gate in all three lanes.
set control_cells {
    write_fire      and3_1    {A write_ready B awvalid C wvalid X write_fire}
    write_high      nor4_1    {A aw5 B aw6 C aw7 D aw8 Y write_high}
    write_top       nor3_1    {A aw9 B aw10 C aw11 Y write_top}
    write_low       and4b_1   {A_N aw3 B aw2 C aw4 D write_high X write_low}
    write_five      and3_1    {A write_low B write_top C write_fire X write_five}
    write_load      and3_1    {A write_five B wstrb0 C cfg_reset X write_load}
    write_hold      and2b_1   {A_N write_load B cfg_reset X write_hold}
    bresp_okay      and2b_1   {A_N write_five B bresp_old X bresp_new}

    read_fire       and2_1    {A arready B arvalid X read_fire}
    read_high       nor4_1    {A ar5 B ar6 C ar7 D ar8 Y read_high}
    read_top        nor3_1    {A ar9 B ar10 C ar11 Y read_top}
    read_low        and4b_1   {A_N ar3 B ar2 C ar4 D read_high X read_low}
    read_five       and3_1    {A read_low B read_top C read_fire X read_five}
    rresp_okay      and2b_1   {A_N read_five B rresp_old X rresp_new}

    copy_load       and3_1    {A slot_start B ready_q C chip_valid X copy_load}
}
for {set bit 0} {$bit < 8} {incr bit} {
    append control_cells [subst {
        noise_next_$bit   a22o_1    {A1 write_load A2 wdata$bit B1 write_hold B2 noise$bit X noise_next_$bit}
        noise_flop_$bit   sdfxtp_1  {D noise_next_$bit Q noise$bit}
        rdata_$bit        a21o_1    {A1 read_five A2 noise$bit B1 rdata_old$bit X rdata_new$bit}
        copy_next_$bit    mux2_1    {A0 copy$bit A1 noise$bit S copy_load X copy_next_$bit}
        copy_flop_$bit    sdfrtp_4  {D copy_next_$bit Q copy$bit}
    }]
}

# Diagonal flag and select of each lane, then one gate a bit that ORs the
# copy into the operand when the select is set. The operand is zero then,
# being a first term's. A complemented operand takes the complemented gate.
set lane_cells {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    append lane_cells [subst {
        flag_$lane     sdfrtp_1  {D flag_next\\\[$lane\\\] Q flag_$lane}
        select_$lane   and3b_1   {A_N acc_$lane B first_$lane C flag_$lane X select_$lane}
    }]
}
foreach {lane bit cell inverted} $operands {
    set term [expr {$bit - 7}]
    if {$inverted} {
        append lane_cells [subst {
            operand_${lane}_$bit  a21boi_1  {A1 select_$lane A2 copy$term B1_N operand_old_${lane}_$bit Y operand_new_${lane}_$bit}
        }]
    } else {
        append lane_cells [subst {
            operand_${lane}_$bit  a21o_1    {A1 select_$lane A2 copy$term B1 operand_old_${lane}_$bit X operand_new_${lane}_$bit}
        }]
    }
}

set control [add_cells eco2 $control_cells $ports]
for {set bit 0} {$bit < 8} {incr bit} {
    dict set ports copy$bit [$block findNet eco2_net_copy$bit]
}
for {set lane 0} {$lane < $lanes} {incr lane} {
    dict set ports "flag_next\[$lane\]" [odb::dbNet_create $block eco2_net_flag_next_$lane]
}
set lane_gates [add_cells eco2_lane $lane_cells $ports]

# The next value of the flags, from synthesis
set decode [add_cells eco2_diagonal [read_part $::env(PART_NETLIST)] $ports]

set eco_cells [concat $control $lane_gates $decode]
puts "eco2: [llength $control] register and copy, [llength $lane_gates] lane and [llength $decode] decode cells added"

# ==============================================================================
# Placement, clock leaves and scan chains
# ==============================================================================

place_near_cone $eco_cells

# The copy drives the lanes' gates and is loaded once a slot, so each copy
# flop and its load mux stand among the three gates of its bit and not at the
# sequencer. Each lane's select and flag stand among that lane's gates.
proc place_at {inst point} {
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
}
for {set bit 0} {$bit < 8} {incr bit} {
    set gates [lmap lane {0 1 2} { $block findInst eco2_lane_operand_${lane}_[expr {$bit + 7}] }]
    place_at [$block findInst eco2_copy_flop_$bit] [mean_place $gates]
    place_at [$block findInst eco2_copy_next_$bit] [mean_place $gates]
}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set gates {}
    for {set bit 7} {$bit <= 14} {incr bit} { lappend gates [$block findInst eco2_lane_operand_${lane}_$bit] }
    place_at [$block findInst eco2_lane_select_$lane] [mean_place $gates]
    place_at [$block findInst eco2_lane_flag_$lane] [mean_place $gates]
}
legalize_new_cells $eco_cells

# Root of the synchronized core reset. Each new reset pin takes the buffer of
# its tree that lies nearest.
proc buffer_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {__(clk)?buf_\d+$} [[$driver getMaster] getName]]} { return $net }
        set net [pin_net $driver A]
    }
    error "eco2: net [$net getName] has no root within 32 buffers"
}
set core_reset [buffer_root [pin_net $ready_q RESET_B]]
if {[$core_reset getName] ne [[buffer_root [pin_net $op_valid RESET_B]] getName]} {
    error "eco2: the sequencer and the Gram have different resets"
}

set new_flops {}
foreach inst $eco_cells {
    if {[[$inst getMaster] isSequential]} { lappend new_flops $inst }
}
set chain_places {}
foreach inst $new_flops {
    set name [$inst getName]
    if {[string match eco2_noise_flop_* $name]} {
        set reference $write_ready
    } elseif {[string match eco2_lane_flag_* $name]} {
        set reference $op_valid
    } else {
        set reference $ready_q
    }
    if {[$inst findITerm RESET_B] ne "NULL"} {
        [$inst findITerm RESET_B] connect [nearest_copy $core_reset {*}[centre $inst]]
    }
    set next [join_leaf_and_chain $inst $reference $flops]
    lappend chain_places $name $next
    puts "eco2: $name at [centre $inst] on [[pin_net $inst CLK] getName], ahead of $next"
}
check_cells $eco_cells

# Chain list of the start with the new flops in place
set channel [open $::env(SCAN_CHAINS)]
set lines [split [string trimright [read $channel]] \n]
close $channel
foreach {name next} $chain_places {
    set next [string map {\\ ""} $next]
    set index [lsearch -exact $lines "  $next"]
    if {$index < 0} { error "eco2: $next is in no chain of $::env(SCAN_CHAINS)" }
    set lines [linsert $lines $index "  $name"]
    for {set head $index} {$head >= 0} {incr head -1} {
        if {[regexp {^chain (\d+) (\S+) (\d+) (.*)$} [lindex $lines $head] all chain clock count rest]} {
            set lines [lreplace $lines $head $head "chain $chain $clock [expr {$count + 1}] $rest"]
            break
        }
    }
}
set channel [open $out_dir/scan_chains.txt w]
puts $channel [join $lines \n]
close $channel

# ==============================================================================
# Timing repair of the touched paths
# ==============================================================================

repair_design

# The start's worst setup slack is 0.30 ns at ss, so this margin repairs
# only paths of the change that would end below it.
set eco2_setup_margin 0.30
repair_timing -setup -setup_margin $eco2_setup_margin -few_cells -skip_pin_swap \
    -skip_gate_cloning -skip_cell_moves -skip_last_gasp -skip_size_down

# The new cfg_clk flops met hold at ff by only 9 ps without a margin. No
# end of the start lies under 50 ps at either corner, so this margin pads
# only the paths of the change.
set eco2_hold_margin 0.05
repair_timing -hold -hold_margin $eco2_hold_margin -hold_missed_only

set added [cells_since $start_cells]
legalize_new_cells $added

# ==============================================================================
# Incremental routing
# ==============================================================================

set touched $added
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_masters $name]} continue
    if {[dict get $start_masters $name] ne [[$inst getMaster] getName]} { lappend touched $inst }
}
set unrouted [unroute_nets_of $touched]
puts "eco2: wires of $unrouted nets removed"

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
# Routed slew and load
# ==============================================================================

# The copy's inputs and load cross about 2.9 mm from the registers and the
# sequencer to the lanes, and their routed slew came out up to 11 % above
# the estimate that repair worked from. Each driver of a net over its limit
# is made at least twice as strong, which adds no cell, and its nets are
# routed again.
proc stronger_master {master} {
    if {![regexp {^(sky130_fd_sc_hd__\w+)_(\d+)$} $master all function size]} { return "" }
    foreach candidate {2 4 8 12 16} {
        if {$candidate < 2 * $size || $candidate < 4 && [string match *buf* $function]} continue
        set stronger [[ord::get_db] findMaster ${function}_$candidate]
        if {$stronger ne "NULL"} { return $stronger }
    }
    return ""
}

# Sign-off's extraction read four of the copy's repair-buffer nets 5 to 7 %
# slower than this one, up to 1.60 ns against the limit of 1.5 (run 30), so
# a net that drives or loads a cell of the change is held to 90 % of the
# limit here.
# A round makes each driver over its limit stronger and routes its nets
# again, until no such net is left.
set eco2_slew_limit 1.35
set changed [dict create]
foreach inst $added { dict set changed [$inst getName] 1 }

for {set round 1} {$round <= 4} {incr round} {
    extract_parasitics -ext_model_file $RCX_RULES
    write_spef $out_dir/routed_$round.spef
    read_spef  $out_dir/routed_$round.spef
    report_check_types -max_slew -max_capacitance -violators > $out_dir/electrical_$round.rpt
    set_max_transition $eco2_slew_limit [current_design]
    report_check_types -max_slew -violators > $out_dir/electrical_margin_$round.rpt
    set_max_transition 1.5 [current_design]

    set drivers [dict create]
    foreach file [list $out_dir/electrical_$round.rpt $out_dir/electrical_margin_$round.rpt] {
        set channel [open $file]
        set report [read $channel]
        close $channel
        foreach {all pin} [regexp -all -line -inline {^(\S+/\S+)\s.*VIOLATED} $report] {
            set load [get_full_name [get_cells -of_objects [get_pins $pin]]]
            set net [get_nets -of_objects [get_pins $pin]]
            foreach driver [get_pins -of_objects $net -filter "direction==output"] {
                set name [get_full_name [get_cells -of_objects $driver]]
                if {$file eq "$out_dir/electrical_$round.rpt" || [dict exists $changed $name]
                    || [dict exists $changed $load]} {
                    dict set drivers $name 1
                }
            }
        }
    }
    puts "eco2: slew round $round, [dict size $drivers] drivers over their limit"
    if {![dict size $drivers]} break

    set resized {}
    global_route -start_incremental
    foreach name [dict keys $drivers] {
        set inst [$block findInst $name]
        set master [stronger_master [[$inst getMaster] getName]]
        if {$master eq ""} {
            puts "eco2: no stronger cell for $name, left over its limit"
            continue
        }
        puts "eco2: $name to [$master getName]"
        $inst swapMaster $master
        lappend resized $inst
    }
    if {![llength $resized]} {
        global_route -end_incremental
        break
    }

    legalize_new_cells $resized
    puts "eco2: wires of [unroute_nets_of $resized] nets removed again"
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
puts "eco2: $counts"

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
report_checks -path_delay max -through [get_pins {eco2_lane_operand_*/X eco2_lane_operand_*/Y}] -digits 3 > $out_dir/operand_path.rpt
report_checks -path_delay max -to [get_pins eco2_lane_flag_*/D] -digits 3 > $out_dir/flag_path.rpt
report_checks -path_delay max -to [get_pins eco2_copy_flop_*/D] -digits 3 > $out_dir/copy_path.rpt
report_checks -path_delay min -through [get_pins eco2_*/*] -digits 3 > $out_dir/hold_path.rpt
report_checks -path_delay max -group_path_count 20 -format end > $out_dir/setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out_dir/hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
set_max_transition $eco2_slew_limit [current_design]
report_check_types -max_slew -violators > $out_dir/electrical_margin.rpt
set_max_transition 1.5 [current_design]
report_clock_arrivals $out_dir/clock_arrivals.rpt $corners
