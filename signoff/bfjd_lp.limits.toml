# ------------------------------------------------------------------------------
# bfjd_lp.limits.toml         Specified limits of the low-power stepping
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "sky130hd"
cells = 80000

[limits]
ir_drop_pct = 3

[power]
macro_mw = { "sky130_sram_2kbyte_1rw1r_32x512_8" = 5.0, "sky130_sram_1kbyte_1rw1r_32x256_8" = 3.0 }

[routing]
top_layer = "met4"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[timing]
max_delay_ns = 12.82

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 12.82
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 25.64
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.38]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "ant_*"
modes     = ["func"]
input_ns  = [0.0, 6.4]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

[[timing.port]]
name      = "chest_*"
modes     = ["func"]
input_ns  = [0.0, 5.1]
output_ns = [0.0, 5.1]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

[[timing.port]]
name      = "wgt_*"
modes     = ["func"]
input_ns  = [0.0, 5.1]
output_ns = [0.0, 5.1]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

[[timing.port]]
name      = "sym_*"
modes     = ["func"]
input_ns  = [0.0, 5.8]
output_ns = [0.0, 5.8]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

[[timing.port]]
name      = "axil_*"
modes     = ["func"]
input_ns  = [0.0, 12.8]
output_ns = [0.0, 12.8]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_slot_cycles"
max    = 52650

[[goal]]
figure = "bench_users"
min    = 6

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Die of 4,521.8 x 1,282.24 um, sized at RTL freeze for 45% starting
# utilization at 3.5:1
[[goal]]
figure = "die_area_um2"
max    = 5798033

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Workload run of the testbench at tt, 23% below the 142.5 mW of release 1.1
[[goal]]
figure = "power_mw"
max    = 110
