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
dict set ports core_reset [pin_net $ready_q RESET_B]

# Writer and fix-up state of the Gram task, the gate's inputs. Bits 3 to 7
# of the result cursor are group, row and late.
foreach {port register width} {
    job job 4  users users 4  state state 3
    fix_kind fix_kind 2  fix_lane fix_lane 3  fix_row fix_row 3  fix_phase fix_phase 4
} {
    for {set bit 0} {$bit < $width} {incr bit} {
        dict set ports "$port\[$bit\]" [pin_net [block_register "u_task_gram.$register\[$bit\]"] Q]
    }
}
foreach name {job_half t1_ready full_ready} {
    dict set ports $name [pin_net [block_register u_task_gram.$name] Q]
}
dict set ports group [pin_net [block_register {u_task_gram.result_cursor[3]}] Q]
for {set bit 0} {$bit < 3} {incr bit} {
    dict set ports "row\[$bit\]" [pin_net [block_register "u_task_gram.result_cursor\[[expr {$bit + 4}]\]"] Q]
}
dict set ports late [pin_net [block_register {u_task_gram.result_cursor[7]}] Q]

# ==============================================================================
# The peak's loads in the exponent logic
# ==============================================================================

# The exponent takes the bit length of the peak through logic of its own.
# Each pin of that logic on a copy of peak bit 15 to 31 moves to the loaded
# bit of the same polarity. Bits below 15 cannot change the clamped exponent
# and keep the peak's own bits.
proc cone_cells {d_pins} {
    set cells [dict create]
    set front [lmap iterm $d_pins { $iterm getNet }]
    while {[llength $front]} {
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
    set exclusive [dict create]
    foreach name [dict keys $cells] { dict set exclusive $name 1 }
    set changed 1
    while {$changed} {
        set changed 0
        foreach name [dict keys $exclusive] {
            foreach iterm [[dict get $cells $name] getITerms] {
                if {![$iterm isOutputSignal]} continue
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isOutputSignal]} continue
                    set load_name [[$load getInst] getName]
                    if {![dict exists $exclusive $load_name] && $load_name ni $registers} {
                        dict unset exclusive $name
                        set changed 1
                        break
                    }
                }
                if {![dict exists $exclusive $name]} break
            }
        }
    }
    return $exclusive
}

set exponent_pins {}
set exponent_registers {}
for {set bit 0} {$bit < 4} {incr bit} {
    set flop [block_register "u_task_gram.exponent\[$bit\]"]
    lappend exponent_pins [$flop findITerm D]
    lappend exponent_registers [$flop getName]
}
set cone [cone_cells $exponent_pins]
set exclusive [exclusive_cells $cone $exponent_registers]
puts "eco2: exponent cone of [dict size $cone] cells, [dict size $exclusive] of its own"

set peak_pins {}
set inverted_bits {}
for {set bit 15} {$bit < 32} {incr bit} {
    set copies [signal_copies [pin_net [block_register "u_task_gram.peak\[$bit\]"] Q]]
    set count 0
    dict for {net_name polarity} $copies {
        foreach iterm [[$block findNet $net_name] getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {![dict exists $exclusive [[$iterm getInst] getName]]} continue
            lappend peak_pins $bit $iterm $polarity
            if {$polarity && $bit ni $inverted_bits} { lappend inverted_bits $bit }
            incr count
        }
    }
    if {!$count} { error "eco2: peak bit $bit reaches no pin of the exponent logic" }
}
for {set bit 7} {$bit < 32} {incr bit} {
    dict set ports p$bit [pin_net [block_register "u_task_gram.peak\[$bit\]"] Q]
}

# ==============================================================================
# The real word of the scratch write
# ==============================================================================

# Bits 0 to 31 of the Cholesky request are its write word. Bits 7 to 31 take
# the term behind the request's own next value, since that value is the
# writer's low word whenever the gate lets the term through.
for {set bit 7} {$bit < 32} {incr bit} {
    lassign [next_value "u_task_gram.chol_req\[$bit\]" word_next_$bit] old new
    dict set ports w$bit $old
    dict set ports d$bit $new
}

# ==============================================================================
# Gate logic
# ==============================================================================

# Register 5 on cfg_clk, with its synchronous reset, its write and read
# decode, and the responses; then the detector's copy on core_clk, taken at
# the start of a served or synchronizing slot.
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
        copy_flop_$bit    sdfrtp_1  {D copy_next_$bit Q copy$bit RESET_B core_reset}
    }]
}

# Loaded peak: the carry out of bits 7 to 14, then an increment of bits 15
# to 31. The carry out of bit 31 is dropped, as bit lengths stop there.
set exponent_cells {
    carry_8         and2_1    {A p7 B copy0 X carry_8}
}
for {set bit 8} {$bit < 15} {incr bit} {
    set term [expr {$bit - 7}]
    append exponent_cells [subst {
        carry_[expr {$bit + 1}]  maj3_1  {A p$bit B copy$term C carry_$bit X carry_[expr {$bit + 1}]}
    }]
}
for {set bit 15} {$bit < 31} {incr bit} {
    append exponent_cells [subst {
        loaded_$bit  ha_1  {A p$bit B carry_$bit SUM loaded_$bit COUT carry_[expr {$bit + 1}]}
    }]
}
append exponent_cells {
    loaded_31       xor2_1    {A p31 B carry_31 X loaded_31}
}
foreach bit $inverted_bits {
    append exponent_cells [subst {
        loaded_inverted_$bit  inv_1  {A loaded_$bit Y loaded_inverted_$bit}
    }]
}

# Real word plus the gated term, whose bits 0 to 7 are the word's 7 to 14
set word_cells {
    word_7          ha_1      {A w7 B term\[0\] SUM d7 COUT word_carry_8}
}
for {set bit 8} {$bit < 15} {incr bit} {
    set term [expr {$bit - 7}]
    append word_cells [subst {
        word_$bit  fa_1  {A w$bit B term\\\[$term\\\] CIN word_carry_$bit SUM d$bit COUT word_carry_[expr {$bit + 1}]}
    }]
}
for {set bit 15} {$bit < 31} {incr bit} {
    append word_cells [subst {
        word_$bit  ha_1  {A w$bit B word_carry_$bit SUM d$bit COUT word_carry_[expr {$bit + 1}]}
    }]
}
append word_cells {
    word_31         xor2_1    {A w31 B word_carry_31 X d31}
}

set control [add_cells eco2 $control_cells $ports]
for {set bit 0} {$bit < 8} {incr bit} {
    dict set ports copy$bit [$block findNet eco2_net_copy$bit]
    dict set ports "noise\[$bit\]" [dict get $ports copy$bit]
    dict set ports "term\[$bit\]" [odb::dbNet_create $block "eco2_net_term_$bit"]
}
set exponent [add_cells eco2_exponent $exponent_cells $ports]
set word [add_cells eco2_word $word_cells $ports]

# The gate that lets the term into the word, from synthesis
set gate [add_cells eco2_gate [read_part $::env(PART_NETLIST)] $ports]

# Exponent pins onto the loaded bits
foreach {bit iterm polarity} $peak_pins {
    set name [expr {$polarity ? "eco2_exponent_net_loaded_inverted_$bit" : "eco2_exponent_net_loaded_$bit"}]
    $iterm disconnect
    $iterm connect [$block findNet $name]
}
puts "eco2: [expr {[llength $peak_pins] / 3}] exponent pins moved, bits $inverted_bits also inverted"

set eco_cells [concat $control $exponent $word $gate]
puts "eco2: [llength $control] control, [llength $exponent] exponent, [llength $word] word and [llength $gate] gate cells added"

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
report_checks -path_delay max -through [get_pins eco2_exponent_*/*] -digits 3 > $out_dir/exponent_path.rpt
report_checks -path_delay max -through [get_pins eco2_word_*/*] -digits 3 > $out_dir/word_path.rpt
report_checks -path_delay max -through [get_pins eco2_gate_*/*] -digits 3 > $out_dir/gate_path.rpt
report_checks -path_delay max -group_path_count 20 -format end > $out_dir/setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out_dir/hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
report_clock_arrivals $out_dir/clock_arrivals.rpt $corners
