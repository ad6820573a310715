# ------------------------------------------------------------------------------
# global_route.tcl        Global routing, repair and antenna diodes
# ------------------------------------------------------------------------------

set flow [file dirname [info script]]
source $flow/settings/design.tcl
source $flow/settings/cts.tcl
source $flow/settings/route.tcl
source $flow/checks.tcl
source $flow/timing_reports.tcl

set out_dir $::env(STAGE_DIR)
file mkdir $out_dir

set_thread_count $THREADS
read_db $::env(START_DB)

# ==============================================================================
# Corners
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

# ==============================================================================
# Global routing
# ==============================================================================

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $adjustment
}

foreach {master sites} $PLACEMENT_PADDING {
    set_placement_padding -masters $master -left [lindex $sites 0] -right [lindex $sites 1]
}

global_route -congestion_iterations $CONGESTION_ITERATIONS \
    -congestion_report_file $out_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
report_corner_slacks $out_dir/slack_routed.rpt $corners

# ==============================================================================
# Timing repair on the global routes
# ==============================================================================

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
detailed_placement
global_route -end_incremental

# ==============================================================================
# Antennas
# ==============================================================================

repair_antennas $DIODE_CELL -ratio_margin $ANTENNA_RATIO_MARGIN
check_placement -verbose
check_antennas -report_file $out_dir/antenna.rpt

# ==============================================================================
# Checks and reports
# ==============================================================================

check_macros
check_supplies
check_constrained

estimate_parasitics -global_routing
report_corner_slacks $out_dir/slack.rpt $corners
report_design_area                     > $out_dir/area.rpt
report_checks -path_delay max -group_path_count 20 -format end > $out_dir/setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out_dir/hold_ends.rpt
report_checks -path_delay max -fields {slew cap fanout} > $out_dir/setup_path.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
set port_offset [report_clock_arrivals $out_dir/clock_arrivals.rpt $corners]

# ==============================================================================
# Checkpoint
# ==============================================================================

write_db  $out_dir/$DESIGN_NAME.odb
write_def $out_dir/$DESIGN_NAME.def

if {$port_offset > $PORT_SKEW_LIMIT} {
    error "global route: a port register lies [format %.3f $port_offset] ns from its clock's mean"
}
