# ------------------------------------------------------------------------------
# route.tcl               Routing settings of bfjd
# ------------------------------------------------------------------------------

# ==============================================================================
# Global routing
# ==============================================================================

# Share of each layer's tracks held back from global routing for what the
# detailed router adds to the global routes: pin access, via pads and local
# detours. The shares cover that use, measured per gcell on the routed layout
# of run 18, in nine gcells of ten under the per-user results (run 21).
set ROUTING_LAYER_ADJUSTMENTS {
    met1 0.30
    met2 0.25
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
