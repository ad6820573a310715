# ------------------------------------------------------------------------------
# finish.tcl              Fill cells and the final database
# ------------------------------------------------------------------------------

set flow [file dirname [info script]]
source $flow/settings/design.tcl
source $flow/settings/power_grid.tcl
source $flow/settings/finish.tcl
source $flow/checks.tcl

set out_dir $::env(STAGE_DIR)
file mkdir $out_dir

set_thread_count $THREADS
read_db $::env(START_DB)

# ==============================================================================
# Fill
# ==============================================================================

# Plain fill only: decap cells placed after routing can break spacing to the
# wires beside them.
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
# Checkpoint
# ==============================================================================

write_db      $out_dir/$DESIGN_NAME.odb
write_def     $out_dir/$DESIGN_NAME.def
write_verilog -remove_cells [concat $TAP_CELL_NAME $FILL_CELLS] $out_dir/$DESIGN_NAME.v
