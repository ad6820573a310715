# ------------------------------------------------------------------------------
# route.tcl               Detailed routing and routed timing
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
# Detailed routing
# ==============================================================================

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# A time limit from the environment ends the route with its violations left.
set limit {}
if {[info exists ::env(ROUTE_TIME_LIMIT)] && $::env(ROUTE_TIME_LIMIT) ne ""} {
    set limit [list -droute_time_limit $::env(ROUTE_TIME_LIMIT)]
}

detailed_route -output_drc $out_dir/drc.rpt \
    -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
    {*}$limit

check_antennas -report_file $out_dir/antenna.rpt

# ==============================================================================
# Checkpoint
# ==============================================================================

# Extraction drops the router's patches, so the database is written first.
write_db  $out_dir/$DESIGN_NAME.odb
write_def $out_dir/$DESIGN_NAME.def

# ==============================================================================
# Routed timing
# ==============================================================================

extract_parasitics -ext_model_file $RCX_RULES
write_spef $out_dir/$DESIGN_NAME.spef
read_spef  $out_dir/$DESIGN_NAME.spef
report_corner_slacks $out_dir/slack.rpt $corners
report_clock_skew -digits 3            > $out_dir/skew.rpt
report_checks -path_delay max -group_path_count 20 -format end > $out_dir/setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out_dir/hold_ends.rpt
report_checks -path_delay max -fields {slew cap fanout} > $out_dir/setup_path.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
report_clock_arrivals $out_dir/clock_arrivals.rpt $corners
