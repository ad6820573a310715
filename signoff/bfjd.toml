# ------------------------------------------------------------------------------
# bfjd.toml                   Sign-off configuration of the frozen base
# ------------------------------------------------------------------------------

include = "signoff/bfjd.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/bfjd/synth/bfjd.v"
def   = "build/bfjd/final/bfjd.def"
gds   = "build/bfjd/final/bfjd.gds"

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

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
