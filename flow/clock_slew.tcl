# ------------------------------------------------------------------------------
# clock_slew.tcl          Register clock pin slew at the typical corner
# ------------------------------------------------------------------------------

set flow [file dirname [info script]]
source $flow/settings/design.tcl
source $flow/checks.tcl

set out_dir $::env(STAGE_DIR)
file mkdir $out_dir

set_thread_count $THREADS
read_db $::env(START_DB)

read_liberty $::env(TYPICAL_LIB)
foreach lib $ADDITIONAL_LIBS { read_liberty $lib }

set ::clock_tree_built 1
read_constraints $SDC_FILE
source $PLATFORM_DIR/setRC.tcl

# ==============================================================================
# Parasitics with the nominal rules
# ==============================================================================

# Sign-off takes the kit's nominal rules at tt, not the flow's. The
# extraction is written and read back, since only read_spef annotates it. On
# the layout of run 31 this reads 156.5 ps where sign-off read 148.7 ps, so
# it errs on the slow side.
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $out_dir/typical.spef
read_spef  $out_dir/typical.spef

# ==============================================================================
# Slew at every register clock pin, macros aside
# ==============================================================================

set limit_ps 150.0
set pins {}
foreach clock [lmap c [all_clocks] { get_name $c }] {
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
        lappend pins [list [expr {1000.0 * [get_property $pin slew_max]}] [get_full_name $pin] $clock]
    }
}
set pins [lsort -real -decreasing -index 0 $pins]
set over 0
foreach entry $pins {
    if {[lindex $entry 0] > $limit_ps} { incr over }
}

set out [open $out_dir/clock_slew.rpt w]
lassign [lindex $pins 0] worst pin clock
puts $out [format "worst clock pin slew at tt %.2f ps on %s (%s), limit %.0f ps, margin %.2f ps" \
    $worst $pin $clock $limit_ps [expr {$limit_ps - $worst}]]
puts $out [format "clock pins %d, over the limit %d" [llength $pins] $over]
puts $out ""
foreach entry [lrange $pins 0 29] {
    lassign $entry slew pin clock
    puts $out [format "%8.2f  %-8s  %s" $slew $clock $pin]
}
close $out
