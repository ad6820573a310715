# ------------------------------------------------------------------------------
# power_grid.tcl          Power grid settings of bfjd
# ------------------------------------------------------------------------------

set POWER_NET              VDD
set GROUND_NET             VSS

set RAIL_WIDTH             0.48

# Vertical met4 straps over the logic band
set STRAP_M4_WIDTH         1.6
set STRAP_M4_PITCH         27.6
set STRAP_M4_OFFSET        13.8

# Horizontal met5 straps across the block, continuing the chip's met5 grid
set STRAP_M5_WIDTH         3.2
set STRAP_M5_PITCH         27.6
set STRAP_M5_OFFSET        6.9

set SRAM_GRID_HALO         2.0
