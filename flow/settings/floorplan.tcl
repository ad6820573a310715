# ------------------------------------------------------------------------------
# floorplan.tcl           Floorplan settings of bfjd
# ------------------------------------------------------------------------------

# ==============================================================================
# Core
# ==============================================================================

# Cells and macros over core area, and core width over height
set CORE_UTILIZATION       45
set CORE_WIDTH_OVER_HEIGHT 3.5

# Standard-cell area of the netlist at the RTL freeze, which fixed the outline.
# A later netlist is placed in that outline, whatever its own area.
set FROZEN_CELL_AREA       991811

# The north margin carries the macros' port-1 pins.
set DIE_MARGIN             10.0
set NORTH_MARGIN           12.0

# ==============================================================================
# Macro row
# ==============================================================================

# West to east along the north core edge, with orientations
set MACRO_ROW {
    u_df0  MY
    u_df1  R0
    u_df2  MY
    u_wgt  R0
    u_cov  MY
    u_chol R0
}

# Port-0 gaps lie between an MY macro and the R0 macro east of it. The ends
# take what the core's width leaves, at least END_GAP.
set PORT_GAP               45.0
set TIE_GAP                15.0
set END_GAP                15.0
set NARROW_GAP             20.0
set CHANNEL_MOUTH          20.0
set MACRO_HALO             2.0

# Top edges this far above a multiple of the grid routed cleanly.
set MACRO_TOP_GRID         6.9
set MACRO_TOP_OFFSET       0.8
set MACRO_TOP_TOLERANCE    0.35

# ==============================================================================
# Pins
# ==============================================================================

set PIN_SIDES {
    west         {ant_*}
    north        {chest_*}
    south        {wgt_*}
    south_centre {core_clk core_rst_n}
    east         {sym_* axil_* scan_* cfg_clk cfg_rst_n test_mode}
}

# North pins spread over the gap west of one macro, south pins under another
set NORTH_PIN_GAP          u_wgt
set NORTH_PIN_SPAN         80.0
set SOUTH_PIN_MACRO        u_wgt
set SOUTH_CENTRE_SPAN      20.0

set IO_PLACER_H            met3
set IO_PLACER_V            met2

# ==============================================================================
# Taps
# ==============================================================================

set TAP_DISTANCE           14
