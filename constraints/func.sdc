# ------------------------------------------------------------------------------
# func.sdc                Functional mode constraints of bfjd
# ------------------------------------------------------------------------------

set constraints [file dirname [file normalize [info script]]]

# ==============================================================================
# Clocks
# ==============================================================================

# cfg_clk is core_clk divided by two outside the block, rising edges aligned.
create_clock -name core_clk -period 12.82 -waveform {0 6.41}  [get_ports core_clk]
create_clock -name cfg_clk  -period 25.64 -waveform {0 12.82} [get_ports cfg_clk]

set_clock_uncertainty -setup 0.38 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ==============================================================================
# Mode
# ==============================================================================

# Scan shift and test mode are held off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join $constraints electrical.sdc]
source /opt/signoff/sdc.tcl

# ==============================================================================
# core_clk interfaces
# ==============================================================================

set core_reference [at_mean_arrival core_clk]

# antenna chips
set_input_delay {*}$core_reference -max 6.4 [get_ports ant_*]
set_input_delay {*}$core_reference -min 0.0 [get_ports ant_*]

# channel estimates
set_input_delay  {*}$core_reference -max 5.1 [get_ports chest_* -filter "direction == input"]
set_input_delay  {*}$core_reference -min 0.0 [get_ports chest_* -filter "direction == input"]
set_output_delay {*}$core_reference -max 5.1 [get_ports chest_* -filter "direction == output"]
set_output_delay {*}$core_reference -min 0.0 [get_ports chest_* -filter "direction == output"]

# weights
set_input_delay  {*}$core_reference -max 5.1 [get_ports wgt_* -filter "direction == input"]
set_input_delay  {*}$core_reference -min 0.0 [get_ports wgt_* -filter "direction == input"]
set_output_delay {*}$core_reference -max 5.1 [get_ports wgt_* -filter "direction == output"]
set_output_delay {*}$core_reference -min 0.0 [get_ports wgt_* -filter "direction == output"]

# soft symbols
set_input_delay  {*}$core_reference -max 5.8 [get_ports sym_* -filter "direction == input"]
set_input_delay  {*}$core_reference -min 0.0 [get_ports sym_* -filter "direction == input"]
set_output_delay {*}$core_reference -max 5.8 [get_ports sym_* -filter "direction == output"]
set_output_delay {*}$core_reference -min 0.0 [get_ports sym_* -filter "direction == output"]

# ==============================================================================
# cfg_clk interface
# ==============================================================================

set cfg_reference [at_mean_arrival cfg_clk]

set_input_delay  {*}$cfg_reference -max 12.8 [get_ports axil_* -filter "direction == input"]
set_input_delay  {*}$cfg_reference -min 0.0  [get_ports axil_* -filter "direction == input"]
set_output_delay {*}$cfg_reference -max 12.8 [get_ports axil_* -filter "direction == output"]
set_output_delay {*}$cfg_reference -min 0.0  [get_ports axil_* -filter "direction == output"]

# ==============================================================================
# Scan ports
# ==============================================================================

# The chains shift only in shift mode, so the scan ports carry nothing here.
# scan_in reaches only the chain inputs of the flops, which scan_en (held low)
# deselects; held constant, it leaves no untimed chain input. The outputs are
# bounded by one core_clk period so that their paths stay timed, and hold is
# left out because nothing outside samples them.
set_case_analysis 0 [get_ports scan_in*]
set_max_delay 12.82 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# ==============================================================================
# Resets
# ==============================================================================

source [file join $constraints resets.sdc]
