# ------------------------------------------------------------------------------
# noise_start_slack.tcl   Setup slack where ECO 2 joins the lane sums
# ------------------------------------------------------------------------------

set flow [file dirname [info script]]
source $flow/settings/design.tcl
source $flow/settings/cts.tcl
source $flow/settings/route.tcl
source $flow/checks.tcl

set out_dir $::env(STAGE_DIR)
file mkdir $out_dir

set_thread_count $THREADS
read_db $::env(START_DB)

# ==============================================================================
# Slow corner, functional mode, routed parasitics
# ==============================================================================

define_corners ss
read_liberty -corner ss $SLOW_LIB_FILES
foreach lib $ADDITIONAL_LIBS { read_liberty -corner ss $lib }
set ::clock_tree_built 1
read_constraints $SDC_FILE
read_spef $::env(SPEF)

# ==============================================================================
# Accumulator operand of each lane, bits 7 to 14
# ==============================================================================

# The operand multiplexer of bit i is the one cell that reads both
# accumulators' bit i. ECO 2 adds a gate behind its output, and where the
# layout has that gate its output is the operand that the adder reads.
proc loads_of {pattern} {
    set pin [get_pins -quiet $pattern]
    if {[llength $pin] != 1} { error "noise start: no single pin for $pattern" }
    set names {}
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
        lappend names [get_full_name [get_cells -of_objects $load]]
    }
    return [lsort -unique $names]
}

set out [open $out_dir/noise_start.rpt w]
set worst ""
set worst_pin ""
set inserted 0
for {set lane 0} {$lane < 3} {incr lane} {
    for {set bit 7} {$bit <= 14} {incr bit} {
        set first  [loads_of "g_lane\[$lane\].u_lane.accumulator_re\[0\]\[$bit\]\$_DFF*/Q"]
        set second [loads_of "g_lane\[$lane\].u_lane.accumulator_re\[1\]\[$bit\]\$_DFF*/Q"]
        set shared {}
        foreach name $first {
            if {[lsearch -exact $second $name] >= 0 && ![string match {*$_DFF*} $name]} { lappend shared $name }
        }
        if {[llength $shared] != 1} { error "noise start: lane $lane bit $bit has [llength $shared] operand cells" }
        set cell [get_cells $shared]
        set pin [get_pins -of_objects $cell -filter "direction==output"]

        set gate [get_cells -quiet "eco2_lane_operand_${lane}_$bit"]
        if {[llength $gate] == 1} {
            if {[lsearch -exact [loads_of [get_full_name $pin]] [get_full_name $gate]] < 0} {
                error "noise start: [get_full_name $gate] does not read the operand of lane $lane bit $bit"
            }
            set cell $gate
            set pin [get_pins -of_objects $cell -filter "direction==output"]
            incr inserted
        }

        set slack [get_property $pin slack_max]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_pin $pin
        }
        puts $out [format "lane %d  bit %2d  %-24s %-24s slack %.3f ns" $lane $bit [get_full_name $cell] \
            [get_property $cell ref_name] $slack]
    }
}
puts $out [format "operand bits 7 to 14  worst setup slack %.3f ns at ss" $worst]

set summary [open $out_dir/lane_operand.rpt w]
puts $summary [format "lane operand  pins 24  inserted %d  worst setup slack %.3f ns at ss  pin %s" \
    $inserted $worst [get_full_name $worst_pin]]
close $summary
report_checks -path_delay max -through $worst_pin -digits 3 > $out_dir/lane_operand_path.rpt

# ==============================================================================
# Shadow load that also loads the detector's copy
# ==============================================================================

set worst ""
foreach pin [get_pins {u_sequencer.detector_cfg*/D}] {
    set slack [get_property $pin slack_max]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
}
puts $out [format "detector_cfg D  worst setup slack %.3f ns at ss" $worst]
close $out
