# ------------------------------------------------------------------------------
# flow.sdc                Layout constraints with the scan chains timed
# ------------------------------------------------------------------------------

set constraints [file dirname [file normalize [info script]]]

source [file join $constraints func.sdc]

# ==============================================================================
# Scan shift paths
# ==============================================================================

# The layout repairs one set of constraints, and the functional one holds
# scan_en at 0, which hides every path into a chain input and so leaves the
# shift paths without hold repair. Here scan_en and the chain inputs switch
# and carry the shift mode's share of the period (20 of 50 ns), so the chains
# get hold repair at core_clk's period. Sign-off keeps its own SDC per mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_in*]

set scan_budget [expr {0.4 * 12.82}]

set core_scan_in {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
}

set_input_delay {*}$core_reference -max $scan_budget [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$core_reference -min 0.0          [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$cfg_reference  -max $scan_budget [get_ports {scan_in[16]}]
set_input_delay {*}$cfg_reference  -min 0.0          [get_ports {scan_in[16]}]

# ==============================================================================
# Unread ports
# ==============================================================================

# The byte offsets of the AXI4-Lite addresses drive nothing. Against a
# reference pin the layout's timer lists such ports as unconstrained
# endpoints, so here they take their clock alone.
set unread [get_ports {axil_awaddr[0] axil_awaddr[1] axil_araddr[0] axil_araddr[1]}]
set_input_delay -clock cfg_clk -max 12.8 $unread
set_input_delay -clock cfg_clk -min 0.0  $unread
