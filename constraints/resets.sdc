# ------------------------------------------------------------------------------
# resets.sdc              Bounds on the asynchronous reset inputs
# ------------------------------------------------------------------------------

# Each reset is asserted asynchronously and released through a two-flop
# synchronizer, so its port has no clock. The bound keeps the reset tree within
# one core_clk period, and hold is left out because no edge of the reset is
# related to either clock.
set_max_delay 12.82 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
