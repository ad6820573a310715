# ------------------------------------------------------------------------------
# diagonal_slack.tcl      Setup slack of the diagonal load stage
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
# Operand registers that the Cholesky task loads with the Gram diagonal
# ==============================================================================

# A lane operation is 87 bits, with a_re in bits 56 to 71 of each lane. The
# diagonal entry is real, so only a_re takes the noise-variance term.
set LANE_OP_BITS 87
set LANES        [llength [get_cells -quiet {u_task_cholesky.lane_op[0]$_DFF* u_task_cholesky.lane_op[87]$_DFF* u_task_cholesky.lane_op[174]$_DFF*}]]
if {$LANES != 3} { error "diagonal load: found $LANES of 3 lanes' first operation bit" }

set pins {}
for {set lane 0} {$lane < $LANES} {incr lane} {
    for {set bit 56} {$bit <= 71} {incr bit} {
        set index [expr {$lane * $LANE_OP_BITS + $bit}]
        set pin [get_pins -quiet "u_task_cholesky.lane_op\[$index\]\$_DFF*/D"]
        if {[llength $pin] != 1} { error "diagonal load: no single D pin for lane_op\[$index\]" }
        lappend pins $pin
    }
}

set worst ""
set worst_pin ""
foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin $pin
    }
}

set out [open $out_dir/diagonal_load.rpt w]
puts $out [format "diagonal load  pins %d  worst setup slack %.3f ns at ss  pin %s" \
    [llength $pins] $worst [get_full_name $worst_pin]]
close $out
report_checks -path_delay max -to $worst_pin -digits 3 > $out_dir/diagonal_load_path.rpt
