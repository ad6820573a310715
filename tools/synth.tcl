# ------------------------------------------------------------------------------
# synth.tcl               Synthesis of bfjd at the slow corner
# ------------------------------------------------------------------------------

# ==============================================================================
# Setup
# ==============================================================================

set out_dir $env(SYNTH_DIR)
file mkdir $out_dir $out_dir/reports
set_thread_count $env(THREADS)

# ==============================================================================
# Libraries
# ==============================================================================

# The slow corner comes first and sets the units, the macros' views last.
read_liberty $env(SLOW_LIB)
foreach lib $env(MACRO_LIBS) {
    read_liberty $lib
}
read_lef $env(TECH_LEF) $env(CELL_LEF) {*}$env(MACRO_LEFS)

# Enable flops become sedfxtp after the scan swap, which costs 0.2 ns more than
# a scan flop behind a mux. Clock gates are instantiated in the RTL only.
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
}

# ==============================================================================
# Design
# ==============================================================================

# Registers keep their names and polarity so that the equivalence checks and
# sign-off's register comparison pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $env(DESIGN_TOP) {*}$env(RTL_FILES)
link_design
read_sdc -read_dir /opt/signoff $env(SDC_FUNC)

# ==============================================================================
# Synthesis
# ==============================================================================

synthesize -stages $out_dir/stages

report_results                  > $out_dir/reports/results.txt
report_cell_usage -flat         > $out_dir/reports/cells.txt
report_design_area              > $out_dir/reports/area.txt
report_checks -path_count 20    > $out_dir/reports/paths.txt
report_self_check               > $out_dir/reports/self_check.txt

write_netlist -flat $out_dir/$env(DESIGN_TOP).v
