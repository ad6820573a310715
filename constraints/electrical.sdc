# ------------------------------------------------------------------------------
# electrical.sdc          Drivers, loads and derates of every mode
# ------------------------------------------------------------------------------

# ==============================================================================
# Ports
# ==============================================================================

# Timing models for the chip are written without drivers, since their tables
# take the input slew.
if {![info exists ::ideal_port_drivers] || !$::ideal_port_drivers} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]
set_max_transition 1.5 [current_design]

# ==============================================================================
# On-chip variation
# ==============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_*]
