# ------------------------------------------------------------------------------
# place.tcl               Placement settings of bfjd
# ------------------------------------------------------------------------------

set PLACE_DENSITY          0.40
set SETUP_SLACK_MARGIN     0.0

# Buffer of the input ports that buffer_ports passes over
set PORT_BUFFER_CELL       sky130_fd_sc_hd__buf_2
