# ------------------------------------------------------------------------------
# bfjd_fix.toml               Sign-off configuration of the base with the stall fix
# ------------------------------------------------------------------------------

# The design file is that of the patched copy of the sources, which make
# fix-src writes from eco/fix.patch and eco/repair.patch.
include = ["signoff/bfjd_fix.limits.toml", "signoff/bfjd.sources.toml"]
design  = "build/fix/src/design.json"
patience = 3

# cfg_clk is core_clk divided by two at the chip level, with rising edges
# aligned, and every path between them is timed as a synchronous path.
related_clocks = [["cfg_clk", "core_clk"]]

# The patched sources are synthesized by make fix-synth, and the layout is
# make fix.
[files]
synth = "build/fix/synth/bfjd.v"
def   = "build/fix/final/bfjd.def"
gds   = "build/fix/final/bfjd.gds"

# ------------------------------------------------------------------------------
# Change against the routed base
# ------------------------------------------------------------------------------

# The new registers hang on existing clock leaves, which the clock tree's
# comparison counts as new sinks, and the slot-timing repair removes the
# expect_slot flop from its leaf. The new registers carry the names that
# synthesis gives the RTL's flush_count, lead_count and lead_field, so that
# equivalence pairs them by name.
[frozen]
start  = "build/bfjd/route/bfjd.def"
keep   = ["clock_tree", "ports", "pins", "outline"]
except = ["flush_count*", "u_sequencer.lead_count*", "u_sequencer.lead_field*", "u_sequencer.expect_slot*"]
reason = "the stall fix adds the lanes' flush counter, and the slot-timing repair the filter's lead counter in place of expect_slot, on existing clock leaves"

[[goal]]
figure = "cells_added"
max    = 150

[[goal]]
figure = "cells_moved"
max    = 500

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The layout is made with run-time copies of the LEFs that give every input
# pin a gate area, so that the antenna check sees the macros' inputs.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/bfjd/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/bfjd/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name   = ["*u_sram/addr0*", "*u_sram/addr1*", "*u_sram/wmask0*"]
reason = "the macros' typical view limits address and mask slew to 0.04 ns, which no cell of the kit drives"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# ------------------------------------------------------------------------------
# Ports that the specification gives no budget
# ------------------------------------------------------------------------------

# Clocks and resets come from the chip's clock generator and reset logic.
[[timing.port]]
name   = "*_clk"
modes  = ["func", "shift"]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name   = "*_rst_n"
modes  = ["func", "shift"]
driver = "sky130_fd_sc_hd__buf_2"

# Scan ports are held in functional operation.
[[timing.port]]
name    = "scan_*"
modes   = ["func"]
driver  = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Functional ports are held while the chains shift.
[[timing.port]]
name    = "*"
modes   = ["shift"]
driver  = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word selects nothing"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.stage"]
modes  = ["func"]
reason = "core reset, asserted asynchronously and released through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
to     = ["u_cfg_reset.stage"]
modes  = ["func"]
reason = "cfg reset, asserted asynchronously and released through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["shift"]
reason = "in test mode each synchronized reset is bypassed to its port, which the tester drives"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "views/fix/bfjd.lef"
built     = "build/fix/handoff/bfjd.lef"

[[rebuilt]]
committed = "views/fix/*.lib"
built     = "build/fix/handoff/*.lib"

[[rebuilt]]
committed = "views/fix/*.sdc"
built     = "build/fix/handoff/*.sdc"
