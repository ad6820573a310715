# ------------------------------------------------------------------------------
# route.tcl               Routing settings of bfjd
# ------------------------------------------------------------------------------

# ==============================================================================
# Global routing
# ==============================================================================

# Share of each layer's tracks held back from global routing, so that the
# detailed router finds room for pin access on the lower layers
set ROUTING_LAYER_ADJUSTMENTS {
    met1 0.45
    met2 0.35
    met3 0.10
    met4 0.10
}

set CONGESTION_ITERATIONS  100

# ==============================================================================
# Antennas
# ==============================================================================

set DIODE_CELL             sky130_fd_sc_hd__diode_2
set ANTENNA_RATIO_MARGIN   30

# ==============================================================================
# Extraction
# ==============================================================================

set RCX_RULES              $PLATFORM_DIR/rcx_patterns.rules
