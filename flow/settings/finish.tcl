# ------------------------------------------------------------------------------
# finish.tcl              Fill and stream settings of bfjd
# ------------------------------------------------------------------------------

set FILL_CELLS {
    sky130_fd_sc_hd__fill_1
    sky130_fd_sc_hd__fill_2
    sky130_fd_sc_hd__fill_4
    sky130_fd_sc_hd__fill_8
}
