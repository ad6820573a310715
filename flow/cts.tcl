# ------------------------------------------------------------------------------
# cts.tcl                 Clock trees, timing repair at both corners
# ------------------------------------------------------------------------------

set flow [file dirname [info script]]
source $flow/settings/design.tcl
source $flow/settings/place.tcl
source $flow/settings/cts.tcl
source $flow/checks.tcl
source $flow/timing_reports.tcl

set out_dir $::env(STAGE_DIR)
file mkdir $out_dir

set_thread_count $THREADS
read_db $::env(START_DB)

# ==============================================================================
# Corners
# ==============================================================================

# The SRAMs have a typical view only, which serves both corners under the
# derate that the constraints give it.
set corners {ss ff}
define_corners {*}$corners
read_liberty -corner ss $SLOW_LIB_FILES
read_liberty -corner ff $FAST_LIB_FILES
foreach corner $corners {
    foreach lib $ADDITIONAL_LIBS { read_liberty -corner $corner $lib }
}
read_constraints $FLOW_SDC_FILE

set ::env(MIN_ROUTING_LAYER) $MIN_ROUTING_LAYER
set ::env(MAX_ROUTING_LAYER) $MAX_ROUTING_LAYER
set ::env(MIN_CLK_ROUTING_LAYER) $MIN_CLK_ROUTING_LAYER
source $PLATFORM_DIR/setRC.tcl

set block [ord::get_db_block]

# ==============================================================================
# SRAM clock pins
# ==============================================================================

# The tree builder gives macros a tree of their own, which clocks them apart
# from the registers beside them. Their clock pins leave the net for the build
# and join the nearest register leaf afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isClocked] && [[$iterm getMTerm] getSigType] ne "CLOCK" &&
            ![regexp {^clk[0-9]$} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend macro_clock_pins $iterm [$net getName]
        $iterm disconnect
    }
}

# ==============================================================================
# Clock trees
# ==============================================================================

# Padding against npc.2 notches between abutting cells
foreach {master sites} $PLACEMENT_PADDING {
    set_placement_padding -masters $master -left [lindex $sites 0] -right [lindex $sites 1]
}

# Clock nets get no non-default rule, which repair after the tree and global
# routing have both been seen to stop on.
clock_tree_synthesis -buf_list $CTS_BUFFERS -root_buf $CTS_ROOT_BUFFER \
    -max_skew $CTS_MAX_SKEW -max_slew $CTS_MAX_SLEW -apply_ndr none

# ==============================================================================
# cfg_clk insertion delay
# ==============================================================================

# cfg_clk drives a few hundred registers and comes out far shorter than
# core_clk, so buffers ahead of its tree bring it to core_clk's insertion
# delay, judged by the mean register arrival over both corners. Paths between
# the two clocks then see only the trees' skew.
estimate_parasitics -placement
set core_means [lmap corner $corners { mean_arrival core_clk $corner }]

proc cfg_gap {corners core_means} {
    set gaps [lmap corner $corners mean $core_means { expr {$mean - [mean_arrival cfg_clk $corner]} }]
    expr {[tcl::mathop::+ {*}$gaps] / [llength $gaps]}
}

set cfg_port [$block findBTerm cfg_clk]
set stages   0
set step     0.0
set gap      [cfg_gap $corners $core_means]
puts "clock tree: cfg_clk arrives [format %.3f $gap] ns before core_clk"
while {$stages < $CFG_DELAY_STAGES_MAX && $gap > max($CFG_MATCH_TOLERANCE, $step / 2)} {
    set root [lindex [[$cfg_port getNet] getITerms] 0]
    lassign [[$root getInst] getLocation] x y
    insert_buffer -buffer_cell $CFG_DELAY_BUFFER -net [[$cfg_port getNet] getName] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name cfg_clk_delay -net_name cfg_clk_delayed
    incr stages
    detailed_placement
    estimate_parasitics -placement
    set next [cfg_gap $corners $core_means]
    set step [expr {$gap - $next}]
    set gap  $next
}
puts "clock tree: $stages delay stages on cfg_clk, mean gap [format %.3f $gap] ns"

# ==============================================================================
# SRAM clock leaves
# ==============================================================================

# The nearest leaf that reaches the same clock port through buffers alone
proc buffered_from {net port} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [expr {[$bterm getName] eq $port}] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; break }
        }
        if {$driver eq "" || ![regexp {__(clk)?buf_} [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

set leaves {}
foreach inst [$block getInsts] {
    if {![regexp {__clkbuf_} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set drives_register 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {__s(df|edf)} [[[$iterm getInst] getMaster] getName]]} {
            set drives_register 1
            break
        }
    }
    if {!$drives_register} continue
    lassign [$inst getLocation] x y
    lappend leaves $net $x $y
}

set report [open $out_dir/macro_clocks.rpt w]
foreach {iterm name} $macro_clock_pins {
    set box [[$iterm getInst] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [$box yMin]
    set found [$iterm getAvgXY]
    if {[llength $found] == 3 && [lindex $found 0]} { lassign $found found px py }
    set best ""
    set best_distance 0
    foreach {net x y} $leaves {
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best ne "" && $distance >= $best_distance} continue
        if {![buffered_from $net $name]} continue
        set best $net
        set best_distance $distance
    }
    if {$best eq ""} { error "clock tree: no leaf of $name for [[$iterm getInst] getName]" }
    $iterm connect $best

    # The leaf now also drives the wire to the macro's pin, up to 500 um away
    # on the north edge, so its buffer gets the largest size of the tree.
    set leaf_buffer [[$best getFirstOutput] getInst]
    if {[[$leaf_buffer getMaster] getName] ne $MACRO_LEAF_BUFFER} {
        $leaf_buffer swapMaster [[ord::get_db] findMaster $MACRO_LEAF_BUFFER]
    }
    puts $report [format "%-40s %-5s %-40s %8.1f um" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / 1000.0}]]
}
close $report

# ==============================================================================
# Timing repair
# ==============================================================================

# Port delays follow the tree's mean arrival once the SDC is read again.
set ::clock_tree_built 1
read_constraints $FLOW_SDC_FILE

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN

detailed_placement
check_placement -verbose

# ==============================================================================
# Checks and reports
# ==============================================================================

check_macros
check_supplies
check_constrained

estimate_parasitics -placement
report_corner_slacks $out_dir/slack.rpt $corners
report_clock_skew -digits 3            > $out_dir/skew.rpt
report_clock_latency -digits 3         > $out_dir/latency.rpt
report_design_area                     > $out_dir/area.rpt
report_checks -path_delay max -group_path_count 20 -format end > $out_dir/setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out_dir/hold_ends.rpt
report_checks -path_delay max -fields {slew cap fanout} > $out_dir/setup_path.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
set port_offset [report_clock_arrivals $out_dir/clock_arrivals.rpt $corners]

# ==============================================================================
# Checkpoint
# ==============================================================================

write_db      $out_dir/$DESIGN_NAME.odb
write_def     $out_dir/$DESIGN_NAME.def
write_sdc     $out_dir/$DESIGN_NAME.sdc

if {$port_offset > $PORT_SKEW_LIMIT} {
    error "clock tree: a port register lies [format %.3f $port_offset] ns from its clock's mean"
}
