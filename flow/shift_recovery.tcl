# ------------------------------------------------------------------------------
# shift_recovery.tcl      Reset recovery in shift mode at ss
# ------------------------------------------------------------------------------

set flow [file dirname [info script]]
source $flow/settings/design.tcl
source $flow/settings/cts.tcl
source $flow/checks.tcl

set out_dir $::env(STAGE_DIR)
file mkdir $out_dir

set_thread_count $THREADS
read_db $::env(START_DB)

# ==============================================================================
# Slow corner, shift mode, routed parasitics
# ==============================================================================

define_corners ss
read_liberty -corner ss $SLOW_LIB_FILES
foreach lib $ADDITIONAL_LIBS { read_liberty -corner ss $lib }

# The parasitics are read ahead of the constraints, because the port budgets
# take the registers' mean clock arrival, and again after them, so that the
# ports' loads and drivers reach the reduced nets as in sign-off.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_constraints constraints/shift.sdc
read_spef $::env(SPEF)

# Recovery checks are off by default, and no layout script turns them on.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1

# ==============================================================================
# Recovery endpoints
# ==============================================================================

set reset_pins [get_pins -quiet {*/RESET_B */SET_B}]
if {![llength $reset_pins]} { error "shift recovery: no asynchronous reset pins" }

set gram_pin [get_pins -quiet {u_task_gram.job[0]$_DFF*/RESET_B}]
if {[llength $gram_pin] != 1} { error "shift recovery: no single RESET_B of u_task_gram.job\[0\]" }

set ends [find_timing_paths -path_delay max -to $reset_pins -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack]
set recovery_ends {}
foreach end $ends {
    if {[$end check_role] eq "recovery"} { lappend recovery_ends $end }
}
if {![llength $recovery_ends]} { error "shift recovery: no recovery check reached a reset pin" }

set gram_end [find_timing_paths -path_delay max -to $gram_pin]
if {[llength $gram_end] != 1 || [$gram_end check_role] ne "recovery"} {
    error "shift recovery: u_task_gram.job\[0\] RESET_B has no recovery path"
}

# ==============================================================================
# Summary and paths
# ==============================================================================

proc end_line {end} {
    format "%-52s %-12s slack %7.3f ns" [get_full_name [[$end path] pin]] \
        [get_full_name [get_property $end startpoint]] [expr {[$end slack] * 1e9}]
}

set out [open $out_dir/shift_recovery.rpt w]
puts $out "parasitics $::env(SPEF)"
puts $out [format "u_task_gram.job\[0\] RESET_B  recovery slack %.3f ns at ss" [expr {[$gram_end slack] * 1e9}]]
puts $out [format "worst recovery  %s" [end_line [lindex $recovery_ends 0]]]
puts $out "worst recovery endpoints"
foreach end [lrange $recovery_ends 0 9] { puts $out "  [end_line $end]" }
close $out

set fields {slew cap input_pins nets fanout}
report_checks -path_delay max -to $gram_pin -format full_clock_expanded -fields $fields -digits 3 \
    > $out_dir/gram_job_path.rpt
report_checks -path_delay max -to $reset_pins -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields $fields -digits 3 > $out_dir/worst_paths.rpt

# ==============================================================================
# Stages of the u_task_gram.job[0] path
# ==============================================================================

# One line a driver on the path: its cell and place, the routed length of the
# net it drives and how far that net's load on the path stands from it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc place_of {pin} {
    global block dbu
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        set bterm [$block findBTerm $name]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc wire_length {pin} {
    global block dbu
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { return 0.0 }
    expr {[[$net getWire] getLength] / double($dbu)}
}

set stages [open $out_dir/gram_job_stages.rpt w]
puts $stages [format "%-28s %-26s %8s %8s %6s %8s %8s %8s %8s" driver cell x_um y_um fanout wire_um load_um stage_ns arrival]
set path_pins [lreverse [[$gram_end path] pins]]
set previous 0.0
for {set index 0} {$index < [llength $path_pins] - 1} {incr index} {
    set pin [lindex $path_pins $index]
    set load [lindex $path_pins [expr {$index + 1}]]
    if {[get_property $pin is_port]} {
        set cell port
        set driver [get_full_name $pin]
    } elseif {[get_property $pin direction] eq "output"} {
        set cell [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
        set driver [get_full_name [get_cells -of_objects $pin]]
    } else {
        continue
    }
    lassign [place_of $pin] x y
    lassign [place_of $load] load_x load_y
    set fanout [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"]]
    set arrival [get_property $load arrival_max_rise]
    puts $stages [format "%-28s %-26s %8.1f %8.1f %6d %8.1f %8.1f %8.3f %8.3f" $driver $cell $x $y $fanout \
        [wire_length $pin] [expr {abs($load_x - $x) + abs($load_y - $y)}] [expr {$arrival - $previous}] $arrival]
    set previous $arrival
}
lassign [place_of [lindex $path_pins end]] x y
puts $stages [format "%-28s %-26s %8.1f %8.1f" [get_full_name [get_cells -of_objects [lindex $path_pins end]]] \
    [get_property [get_lib_cells -of_objects [get_cells -of_objects [lindex $path_pins end]]] name] $x $y]
close $stages
