# ------------------------------------------------------------------------------
# place.tcl               Placement settings of bfjd
# ------------------------------------------------------------------------------

set PLACE_DENSITY          0.40
set SETUP_SLACK_MARGIN     0.0

# Cell density over the first places of the per-user task's result registers,
# whose cluster overflowed global routing at the band's density
set RESULT_REGISTERS       {u_task_user.u_results.hold_*}
set RESULT_DENSITY         0.22

# Buffer of the input ports that buffer_ports passes over
set PORT_BUFFER_CELL       sky130_fd_sc_hd__buf_2
