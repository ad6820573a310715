# ------------------------------------------------------------------------------
# synth_part.tcl          Synthesis of an ECO's gate logic
# ------------------------------------------------------------------------------

# ==============================================================================
# Setup
# ==============================================================================

set out_dir [file dirname $env(PART_NETLIST)]
file mkdir $out_dir
set_thread_count $env(THREADS)

# ==============================================================================
# Libraries
# ==============================================================================

read_liberty $env(SLOW_LIB)
read_lef $env(TECH_LEF) $env(CELL_LEF)

# The same cells as the block, so that flops become scan flops by the same swap
set_dont_use {
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__edfxtp_*
    sky130_fd_sc_hd__edfxbp_*
    sky130_fd_sc_hd__dlclkp_*
    sky130_fd_sc_hd__dlx*
    sky130_fd_sc_hd__dlr*
    sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__conb_*
}

# ==============================================================================
# Design
# ==============================================================================

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $env(PART_TOP) {*}$env(PART_FILES)
link_design
read_sdc $env(PART_SDC)

# ==============================================================================
# Synthesis
# ==============================================================================

synthesize -effort max

report_cell_usage -flat > $out_dir/$env(PART_TOP).cells.txt
write_netlist -flat $env(PART_NETLIST)
