# ------------------------------------------------------------------------------
# eco1.tcl                ECO 1, beam rounding half to even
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

set start_cells   [cell_names]
set start_masters [dict create]
set start_places  [dict create]
foreach inst [$block getInsts] {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
    dict set start_places  [$inst getName] [$inst getLocation]
}

# ==============================================================================
# Rounder results at the capture registers
# ==============================================================================

# Bit b of a rounder's result is captured in even_beam and, for the odd beam
# of a pair, in word_data. Each register takes it through an enable mux that
# synthesis folded into its D cell, so the result's net is the one input net
# that both D cells share.
proc register_d {name} {
    set cells [get_cells -quiet "u_combiner.$name\$_DFF*"]
    if {[llength $cells] != 1} { error "eco1: no single register u_combiner.$name" }
    [[ord::get_db_block] findInst [get_full_name $cells]] findITerm D
}

proc d_cell {name} {
    set net [[register_d $name] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "eco1: D of $name has no driver"
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    return $nets
}

# Bit 0 enters both D cells as a plain AND term (a22o), so its net carries
# the result itself and not its complement. Returns that net and the two
# D cells.
proc result_bit0 {even word} {
    set even_cell [d_cell $even]
    set word_cell [d_cell $word]
    foreach cell [list $even_cell $word_cell] {
        if {![string match *__a22o_* [[$cell getMaster] getName]]} {
            error "eco1: D cell [$cell getName] of the rounder's bit 0 is no a22o"
        }
    }
    set shared {}
    foreach net [input_nets $even_cell] {
        if {$net in [input_nets $word_cell]} { lappend shared $net }
    }
    if {[llength $shared] != 1} { error "eco1: $even and $word share [llength $shared] input nets" }
    set net [lindex $shared 0]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads != 2} { error "eco1: bit 0 net [$net getName] has $loads loads, not 2" }
    list $net $even_cell $word_cell
}

# Moves the pin of one cell from a net onto a new net.
proc move_load {net inst name} {
    set new [odb::dbNet_create [ord::get_db_block] $name]
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} {
            $iterm disconnect
            $iterm connect $new
            return $new
        }
    }
    error "eco1: [$inst getName] is not on [$net getName]"
}

proc block_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "eco1: no net $name" }
    return $net
}

# Ports of the new logic: register outputs, the rounders' bit 0, and the next
# values of bits 1 to 7 at both capture registers. Each register takes a bit
# 0 of its own, computed from its own next value, since it loads only when its
# beam is the one rounded. The shift register stands far from the combiner
# and reaches it through buffers, so each shift bit is taken from its copy
# nearest to the beam registers.
set beam_registers {}
foreach side {re im} {
    for {set bit 0} {$bit < 24} {incr bit} {
        lappend beam_registers [[register_d "beam_$side\[$bit\]"] getInst]
    }
}
lassign [mean_place $beam_registers] beam_x beam_y

set ports [dict create]
for {set bit 0} {$bit < 4} {incr bit} {
    set shift [block_net "u_combiner.stage3_shift\[$bit\]"]
    dict set ports s$bit [nearest_copy $shift $beam_x $beam_y]
    puts "eco1: shift bit $bit from [[dict get $ports s$bit] getName]"
}

foreach {side even_base word_base} {re 0 16 im 8 24} {
    for {set bit 0} {$bit < 24} {incr bit} {
        dict set ports ${side}_v$bit [block_net "u_combiner.beam_$side\[$bit\]"]
    }
    for {set bit 1} {$bit < 8} {incr bit} {
        dict set ports ${side}_even$bit [[register_d "even_beam\[[expr {$even_base + $bit}]\]"] getNet]
        dict set ports ${side}_word$bit [[register_d "word_data\[[expr {$word_base + $bit}]\]"] getNet]
    }
    lassign [result_bit0 "even_beam\[$even_base\]" "word_data\[$word_base\]"] half_up even_cell word_cell
    dict set ports ${side}_half_up $half_up
    dict set ports ${side}_even_bit0 [move_load $half_up $even_cell eco1_net_${side}_even_bit0]
    dict set ports ${side}_word_bit0 [move_load $half_up $word_cell eco1_net_${side}_word_bit0]
}

# ==============================================================================
# Gate logic
# ==============================================================================

# Shift thermometer, shared by both rounders: at_least_j is shift >= j and
# below_j is shift < j. Each output runs to both rounders, hence size 2.
set shared_cells {
    shift_any_low  or2_2     {A s1 B s0 X shift_any_low}
    shift_all_low  and2_2    {A s1 B s0 X shift_all_low}
    at_least_2     or3_2     {A s3 B s2 C s1 X at_least_2}
    at_least_3     a211o_2   {A1 s1 A2 s0 B1 s3 C1 s2 X at_least_3}
    at_least_4     or2_2     {A s3 B s2 X at_least_4}
    at_least_5     a21o_2    {A1 s2 A2 shift_any_low B1 s3 X at_least_5}
    at_least_6     a21o_2    {A1 s2 A2 s1 B1 s3 X at_least_6}
    at_least_7     a31o_2    {A1 s2 A2 s1 A3 s0 B1 s3 X at_least_7}
    at_least_9     o31a_2    {A1 s2 A2 s1 A3 s0 B1 s3 X at_least_9}
    at_least_10    o21a_2    {A1 s2 A2 s1 B1 s3 X at_least_10}
    at_least_11    o21a_2    {A1 s2 A2 shift_all_low B1 s3 X at_least_11}
    at_least_12    and2_2    {A s3 B s2 X at_least_12}
    at_least_13    o211a_2   {A1 s1 A2 s0 B1 s3 C1 s2 X at_least_13}
    at_least_14    and3_2    {A s3 B s2 C s1 X at_least_14}
    at_least_15    and4_2    {A s3 B s2 C s1 D s0 X at_least_15}
    below_1        nor4_2    {A s3 B s2 C s1 D s0 Y below_1}
    below_2        nor3_2    {A s3 B s2 C s1 Y below_2}
    below_3        a211oi_2  {A1 s1 A2 s0 B1 s3 C1 s2 Y below_3}
    below_4        nor2_2    {A s3 B s2 Y below_4}
    below_5        a21oi_2   {A1 s2 A2 shift_any_low B1 s3 Y below_5}
    below_6        a21oi_2   {A1 s2 A2 s1 B1 s3 Y below_6}
    below_7        a31oi_2   {A1 s2 A2 s1 A3 s0 B1 s3 Y below_7}
    below_8        inv_2     {A s3 Y below_8}
    below_9        o31ai_2   {A1 s2 A2 s1 A3 s0 B1 s3 Y below_9}
    below_10       o21ai_2   {A1 s2 A2 s1 B1 s3 Y below_10}
    below_11       o21ai_2   {A1 s2 A2 shift_all_low B1 s3 Y below_11}
    below_12       nand2_2   {A s3 B s2 Y below_12}
    below_13       o211ai_2  {A1 s1 A2 s0 B1 s3 C1 s2 Y below_13}
    below_14       nand3_2   {A s3 B s2 C s1 Y below_14}
    below_15       nand4_2   {A s3 B s2 C s1 D s0 Y below_15}
}

# One rounder's correction. The half bit is value[shift - 1] and the
# quotient's bit 0 is value[shift], picked in two steps from a coarse
# selection by shift[3:2]. The coarse input below value[0] is s0, which is 0
# whenever the half bit of shift 0 selects it. Sticky ORs the bits below the
# half bit, and beyond ORs the quotient's bits from 128 up.
#
# Bits 1 to 7 of the half-up result arrive late, as the next values of the
# capture register, so they pass through as few levels as possible, of
# size 2. Among
# ties with bit 0 set, a result of -127 (a saturation or the quotient -128)
# keeps its bit 0, and a result of 127 keeps it unless the quotient is
# exactly 126.
proc rounder_cells {side} {
    set v ${side}_v
    set cells [subst {
        ${side}_sticky_a   a222oi_1  {A1 ${v}0 A2 at_least_2 B1 ${v}1 B2 at_least_3 C1 ${v}2 C2 at_least_4 Y ${side}_sticky_a}
        ${side}_sticky_b   a222oi_1  {A1 ${v}3 A2 at_least_5 B1 ${v}4 B2 at_least_6 C1 ${v}5 C2 at_least_7 Y ${side}_sticky_b}
        ${side}_sticky_c   a222oi_1  {A1 ${v}6 A2 s3 B1 ${v}7 B2 at_least_9 C1 ${v}8 C2 at_least_10 Y ${side}_sticky_c}
        ${side}_sticky_d   a222oi_1  {A1 ${v}9 A2 at_least_11 B1 ${v}10 B2 at_least_12 C1 ${v}11 C2 at_least_13 Y ${side}_sticky_d}
        ${side}_sticky_e   a22oi_1   {A1 ${v}12 A2 at_least_14 B1 ${v}13 B2 at_least_15 Y ${side}_sticky_e}
        ${side}_sticky_f   nand4_1   {A ${side}_sticky_a B ${side}_sticky_b C ${side}_sticky_c D ${side}_sticky_d Y ${side}_sticky_f}
        ${side}_sticky     or2b_1    {A ${side}_sticky_f B_N ${side}_sticky_e X ${side}_sticky}

        ${side}_beyond_a   a222oi_1  {A1 ${v}7 A2 below_1 B1 ${v}8 B2 below_2 C1 ${v}9 C2 below_3 Y ${side}_beyond_a}
        ${side}_beyond_b   a222oi_1  {A1 ${v}10 A2 below_4 B1 ${v}11 B2 below_5 C1 ${v}12 C2 below_6 Y ${side}_beyond_b}
        ${side}_beyond_c   a222oi_1  {A1 ${v}13 A2 below_7 B1 ${v}14 B2 below_8 C1 ${v}15 C2 below_9 Y ${side}_beyond_c}
        ${side}_beyond_d   a222oi_1  {A1 ${v}16 A2 below_10 B1 ${v}17 B2 below_11 C1 ${v}18 C2 below_12 Y ${side}_beyond_d}
        ${side}_beyond_e   a222oi_1  {A1 ${v}19 A2 below_13 B1 ${v}20 B2 below_14 C1 ${v}21 C2 below_15 Y ${side}_beyond_e}
        ${side}_beyond_f   nand4_1   {A ${side}_beyond_a B ${side}_beyond_b C ${side}_beyond_c D ${side}_beyond_d Y ${side}_beyond_f}
        ${side}_over_126   or4b_1    {A ${side}_beyond_f B ${v}22 C ${side}_quotient_lsb D_N ${side}_beyond_e X ${side}_over_126}

        ${side}_coarse_0   mux4_1    {A0 s0 A1 ${v}3 A2 ${v}7 A3 ${v}11 S0 s2 S1 s3 X ${side}_coarse_0}
        ${side}_coarse_1   mux4_1    {A0 ${v}0 A1 ${v}4 A2 ${v}8 A3 ${v}12 S0 s2 S1 s3 X ${side}_coarse_1}
        ${side}_coarse_2   mux4_1    {A0 ${v}1 A1 ${v}5 A2 ${v}9 A3 ${v}13 S0 s2 S1 s3 X ${side}_coarse_2}
        ${side}_coarse_3   mux4_1    {A0 ${v}2 A1 ${v}6 A2 ${v}10 A3 ${v}14 S0 s2 S1 s3 X ${side}_coarse_3}
        ${side}_coarse_4   mux4_1    {A0 ${v}3 A1 ${v}7 A2 ${v}11 A3 ${v}15 S0 s2 S1 s3 X ${side}_coarse_4}
        ${side}_half       mux4_1    {A0 ${side}_coarse_0 A1 ${side}_coarse_1 A2 ${side}_coarse_2 A3 ${side}_coarse_3 S0 s0 S1 s1 X ${side}_half}
        ${side}_quotient   mux4_1    {A0 ${side}_coarse_1 A1 ${side}_coarse_2 A2 ${side}_coarse_3 A3 ${side}_coarse_4 S0 s0 S1 s1 X ${side}_quotient_lsb}

        ${side}_no_tie     or2b_1    {A ${side}_sticky B_N ${side}_half X ${side}_no_tie}
    }]
    foreach register {even word} {
        set r ${side}_${register}
        append cells [subst {
            ${r}_zero_high  nor3_2    {A ${r}6 B ${r}5 C ${r}4 Y ${r}_zero_high}
            ${r}_zero_low   nor3_2    {A ${r}3 B ${r}2 C ${r}1 Y ${r}_zero_low}
            ${r}_ones_high  nand3_2   {A ${r}6 B ${r}5 C ${r}4 Y ${r}_ones_high}
            ${r}_ones_low   nand3_2   {A ${r}3 B ${r}2 C ${r}1 Y ${r}_ones_low}
            ${r}_plus_127   nor4b_2   {A ${r}7 B ${r}_ones_high C ${r}_ones_low D_N ${side}_over_126 Y ${r}_plus_127}
            ${r}_keep       a31o_2    {A1 ${r}7 A2 ${r}_zero_high A3 ${r}_zero_low B1 ${r}_plus_127 X ${r}_keep}
            ${r}_bit0       o21a_2    {A1 ${side}_no_tie A2 ${r}_keep B1 ${side}_half_up X ${r}_bit0}
        }]
    }
    return $cells
}

set table [concat $shared_cells [rounder_cells re] [rounder_cells im]]
set eco_cells [add_cells eco1 $table $ports]
check_cells $eco_cells
puts "eco1: [llength $eco_cells] cells added for the rounding"

# ==============================================================================
# Placement beside the cone
# ==============================================================================

place_near_cone $eco_cells
legalize_new_cells $eco_cells

# ==============================================================================
# Timing repair of the touched paths
# ==============================================================================

# Nets that kept their pins keep the start's extracted parasitics, and the
# changed ones are estimated. Setup repair sizes and buffers without moving
# cells, rebuilding logic or touching the clock tree.
repair_design
repair_timing -setup -setup_margin $ECO_SETUP_MARGIN -few_cells -skip_pin_swap \
    -skip_gate_cloning -skip_cell_moves -skip_last_gasp -skip_size_down
repair_timing -hold -hold_margin $ECO_HOLD_MARGIN -hold_missed_only

set added [cells_since $start_cells]
legalize_new_cells $added

# ==============================================================================
# Incremental routing
# ==============================================================================

# Cells that repair resized keep their place but change their pins.
set touched $added
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_masters $name]} continue
    if {[dict get $start_masters $name] ne [[$inst getMaster] getName]} { lappend touched $inst }
}
set unrouted [unroute_nets_of $touched]
puts "eco1: wires of $unrouted nets removed"

global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt

detailed_route -output_drc $out_dir/drc.rpt \
    -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER

# Rerouted nets can break the antenna rules again; only then are diodes
# added and the router run once more.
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
puts "eco1: $counts"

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
report_checks -path_delay max -through [get_pins eco1_*/X] -digits 3 > $out_dir/rounding_path.rpt
report_checks -path_delay max -group_path_count 20 -format end > $out_dir/setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out_dir/hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
report_clock_arrivals $out_dir/clock_arrivals.rpt $corners
