# ------------------------------------------------------------------------------
# shift.sdc               Scan shift mode constraints of bfjd
# ------------------------------------------------------------------------------

set constraints [file dirname [file normalize [info script]]]

# ==============================================================================
# Clocks
# ==============================================================================

# The tester drives both clocks at 20 MHz with rising edges aligned.
create_clock -name core_clk -period 50.0 -waveform {0 25.0} [get_ports core_clk]
create_clock -name cfg_clk  -period 50.0 -waveform {0 25.0} [get_ports cfg_clk]

set_clock_uncertainty -setup 0.38 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ==============================================================================
# Mode
# ==============================================================================

# Test mode bypasses the reset synchronizers and opens the clock gates, and
# scan_en selects the chain input of every flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints electrical.sdc]
source /opt/signoff/sdc.tcl

# ==============================================================================
# core_clk chains
# ==============================================================================

set core_reference [at_mean_arrival core_clk]
set core_scan_in   {}
set core_scan_out  {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

set_input_delay  {*}$core_reference -max 20.0 [get_ports $core_scan_in]
set_input_delay  {*}$core_reference -min 0.0  [get_ports $core_scan_in]
set_output_delay {*}$core_reference -max 20.0 [get_ports $core_scan_out]
set_output_delay {*}$core_reference -min 0.0  [get_ports $core_scan_out]

# ==============================================================================
# cfg_clk chain
# ==============================================================================

set cfg_reference [at_mean_arrival cfg_clk]

set_input_delay  {*}$cfg_reference -max 20.0 [get_ports {scan_in[16]}]
set_input_delay  {*}$cfg_reference -min 0.0  [get_ports {scan_in[16]}]
set_output_delay {*}$cfg_reference -max 20.0 [get_ports {scan_out[16]}]
set_output_delay {*}$cfg_reference -min 0.0  [get_ports {scan_out[16]}]

# ==============================================================================
# Functional ports
# ==============================================================================

# The tester holds the functional pins during shift and strobes none, so they
# have no budget here. They are bounded by one core_clk period so that their
# paths stay timed, and hold is left out because nothing samples them.
set functional {ant_* chest_* wgt_* sym_* axil_*}
set_max_delay 12.82 -ignore_clock_latency -from [get_ports $functional -filter "direction == input"]
set_false_path -hold -from [get_ports $functional -filter "direction == input"]
set_max_delay 12.82 -ignore_clock_latency -to [get_ports $functional -filter "direction == output"]
set_false_path -hold -to [get_ports $functional -filter "direction == output"]

# ==============================================================================
# Resets
# ==============================================================================

# The reset ports keep their functional bound of one core_clk period here. With
# test_mode set they drive every flop's reset past the synchronizers, and the
# bound lets the tester release a reset 12.82 ns before a shift edge, where one
# taken from the shift period would ask for 50 ns.
source [file join $constraints resets.sdc]
