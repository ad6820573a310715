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

# Slot start of a served or synchronizing slot, and the sequencer's stage
set ready_q [block_register u_sequencer.ready_q]
dict set ports slot_start [pin_net [block_register u_ant_rx.slot_start] Q]
dict set ports chip_valid [pin_net [block_register u_ant_rx.chip_valid] Q]
dict set ports ready_q    [pin_net $ready_q Q]
dict set ports core_reset [pin_net $ready_q RESET_B]
for {set bit 0} {$bit < 4} {incr bit} {
    dict set ports stage$bit [pin_net [block_register "u_sequencer.stage\[$bit\]"] Q]
}

# Inputs of the diagonal logic: the read word, the held exponent and the
# real-scale flag of the arriving read (bit 9 of the read record)
for {set bit 0} {$bit < 16} {incr bit} {
    dict set ports "chol\[$bit\]" [pin_net [block_register "u_chol.rdata\[$bit\]"] Q]
}
for {set bit 0} {$bit < 4} {incr bit} {
    dict set ports "exponent\[$bit\]" [pin_net [block_register "u_task_gram.exponent\[$bit\]"] Q]
}
dict set ports real_scale [pin_net [block_register {u_task_cholesky.reads[3][9]}] Q]

# ==============================================================================
# The read word's place in the a_re mux
# ==============================================================================

# Bit k of a_re is bits 56 + k of each lane's 87-bit operation. The scale
# phase loads it from the read word through a mux that synthesis shares
# between the lanes. Within the D cones of the three registers, the pin that
# takes a copy of the read bit on a cell that serves only these cones is moved
# onto the diagonal word, the copy's polarity kept.
set LANE_OP_BITS 87
set LANES        3

proc cone_cells {d_pins depth} {
    set cells [dict create]
    set front [lmap iterm $d_pins { $iterm getNet }]
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isSequential]} continue
                if {[dict exists $cells [$inst getName]]} continue
                dict set cells [$inst getName] $inst
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
                }
            }
        }
        set front $next
    }
    return $cells
}

# Cells whose outputs reach only the cone and its registers
proc exclusive_cells {cells registers} {
    set exclusive [dict keys $cells]
    set changed 1
    while {$changed} {
        set changed 0
        foreach name $exclusive {
            set inst [dict get $cells $name]
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isOutputSignal]} continue
                    set load_name [[$load getInst] getName]
                    if {$load_name ni $exclusive && $load_name ni $registers} {
                        set exclusive [lsearch -all -inline -not -exact $exclusive $name]
                        set changed 1
                    }
                }
            }
        }
    }
    return $exclusive
}

set word_pins {}
for {set bit 0} {$bit < 16} {incr bit} {
    set d_pins {}
    set registers {}
    for {set lane 0} {$lane < $LANES} {incr lane} {
        set flop [block_register "u_task_cholesky.lane_op\[[expr {$lane * $LANE_OP_BITS + 56 + $bit}]\]"]
        lappend d_pins [$flop findITerm D]
        lappend registers [$flop getName]
    }
    set cells [cone_cells $d_pins 5]
    set exclusive [exclusive_cells $cells $registers]
    set copies [signal_copies [dict get $ports "chol\[$bit\]"]]
    set found {}
    foreach name $exclusive {
        foreach iterm [[dict get $cells $name] getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set net_name [[$iterm getNet] getName]
            if {[dict exists $copies $net_name]} { lappend found $iterm [dict get $copies $net_name] }
        }
    }
    if {[llength $found] != 2} {
        error "eco2: a_re bit $bit takes the read bit at [expr {[llength $found] / 2}] exclusive pins"
    }
    lassign $found iterm polarity
    lappend word_pins $bit $iterm $polarity
    puts "eco2: a_re bit $bit at [[$iterm getInst] getName]/[[$iterm getMTerm] getName], polarity $polarity"
}

# ==============================================================================
# Gate logic
# ==============================================================================

# Register 5 on cfg_clk, with its synchronous reset, its write and read
# decode, and the responses; then the detector's copy on core_clk, taken at
# the start of a served slot unless the Gram or Cholesky task runs (stage 4
# or 5), and kept pending until then.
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

    slot_due        a31o_1    {A1 slot_start A2 ready_q A3 chip_valid B1 pending X slot_due}
    factoring       nor3b_1   {A stage3 B stage1 C_N stage2 Y factoring}
    copy_load       and2b_1   {A_N factoring B slot_due X copy_load}
    copy_wait       and2_1    {A slot_due B factoring X copy_wait}
    pending_flop    sdfrtp_1  {D copy_wait Q pending RESET_B core_reset}
}
for {set bit 0} {$bit < 8} {incr bit} {
    append control_cells [subst {
        noise_next_$bit   a22o_1    {A1 write_load A2 wdata$bit B1 write_hold B2 noise$bit X noise_next_$bit}
        noise_flop_$bit   sdfxtp_1  {D noise_next_$bit Q noise$bit}
        rdata_$bit        a21o_1    {A1 read_five A2 noise$bit B1 rdata_old$bit X rdata_new$bit}
        copy_next_$bit    mux2_1    {A0 copy$bit A1 noise$bit S copy_load X copy_next_$bit}
        copy_flop_$bit    sdfrtp_1  {D copy_next_$bit Q copy$bit RESET_B core_reset}
    }]
}

# The diagonal word from synthesis of the changed expressions. The read
# bits, the exponent and the flag come from their copies nearest to the mux.
set part [read_part $::env(PART_NETLIST)]
lassign [mean_place [lmap {bit iterm polarity} $word_pins { $iterm getInst }]] mux_x mux_y
for {set bit 0} {$bit < 4} {incr bit} {
    dict set ports "exponent\[$bit\]" [nearest_copy [dict get $ports "exponent\[$bit\]"] $mux_x $mux_y]
}
dict set ports real_scale [nearest_copy [dict get $ports real_scale] $mux_x $mux_y]

# A mux that takes the read bit inverted gets the word through an inverter.
foreach {bit iterm polarity} $word_pins {
    lassign [centre [$iterm getInst]] x y
    dict set ports "chol\[$bit\]" [nearest_copy [dict get $ports "chol\[$bit\]"] $x $y]
    set word_net [odb::dbNet_create $block "eco2_net_word_$bit"]
    dict set ports "word\[$bit\]" $word_net
    if {$polarity} {
        set inverted [odb::dbNet_create $block "eco2_net_word_inverted_$bit"]
        dict set ports word_inverted_$bit $inverted
        dict set ports word_$bit $word_net
        append control_cells [subst {
            word_invert_$bit  inv_2     {A word_$bit Y word_inverted_$bit}
        }]
        set word_net $inverted
    }
    $iterm disconnect
    $iterm connect $word_net
}

# The detector's copy is the noise input of the diagonal logic.
set control [add_cells eco2 $control_cells $ports]
foreach bit {0 1 2 3 4 5 6 7} {
    dict set ports "noise\[$bit\]" [$block findNet eco2_net_copy$bit]
}
set diagonal [add_cells eco2_diagonal $part $ports]
set eco_cells [concat $control $diagonal]
puts "eco2: [llength $control] control cells and [llength $diagonal] diagonal cells added"

# ==============================================================================
# Placement, clock leaves and scan chains
# ==============================================================================

place_near_cone $eco_cells
legalize_new_cells $eco_cells

set new_flops {}
foreach inst $eco_cells {
    if {[[$inst getMaster] isSequential]} { lappend new_flops $inst }
}
set chain_places {}
foreach inst $new_flops {
    set reference [expr {[string match eco2_noise_flop_* [$inst getName]] ? $write_ready : $ready_q}]
    set next [join_leaf_and_chain $inst $reference $flops]
    lappend chain_places [$inst getName] $next
    puts "eco2: [$inst getName] on [[pin_net $inst CLK] getName], ahead of $next"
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
repair_timing -setup -setup_margin $ECO_SETUP_MARGIN -few_cells -skip_pin_swap \
    -skip_gate_cloning -skip_cell_moves -skip_last_gasp -skip_size_down
repair_timing -hold -hold_margin $ECO_HOLD_MARGIN -hold_missed_only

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
report_checks -path_delay max -through [get_pins eco2_diagonal_*/*] -digits 3 > $out_dir/diagonal_path.rpt
report_checks -path_delay max -group_path_count 20 -format end > $out_dir/setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out_dir/hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
report_clock_arrivals $out_dir/clock_arrivals.rpt $corners
