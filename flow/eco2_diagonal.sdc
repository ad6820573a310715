# ------------------------------------------------------------------------------
# eco2_diagonal.sdc       Delay budget of the ECO 2 diagonal logic
# ------------------------------------------------------------------------------

# The read word reaches the a_re mux with 3.79 ns to spare (diagonal load
# stage at ss), and the noise term leaves 0.6 ns of it for the mux and wire.
# The noise value and the exponent are held for the slot and arrive at the
# clock edge.
create_clock -name virtual -period 10
set_input_delay  6.8 -clock virtual [get_ports chol*]
set_input_delay  0.0 -clock virtual [get_ports {real_scale noise* exponent*}]
set_output_delay 0.0 -clock virtual [get_ports word*]
