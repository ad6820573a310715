# ------------------------------------------------------------------------------
# cts.tcl                 Clock tree and repair settings of bfjd
# ------------------------------------------------------------------------------

# ==============================================================================
# Corners
# ==============================================================================

set FAST_LIB_FILES         $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib

# Flow constraints, with the scan chains timed for hold repair
set FLOW_SDC_FILE          constraints/flow.sdc

# ==============================================================================
# Clock tree
# ==============================================================================

# Buffers only, so a leaf net keeps the clock's polarity for the SRAMs.
set CTS_BUFFERS            {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set CTS_ROOT_BUFFER        sky130_fd_sc_hd__clkbuf_16

# Leaf buffer of a leaf that also reaches an SRAM clock pin
set MACRO_LEAF_BUFFER      sky130_fd_sc_hd__clkbuf_16
set CTS_MAX_SKEW           0.30

# Register clock pins at ss, for at most 150 ps at the typical corner once the
# leaf nets in the crowded lane block are routed
set CTS_MAX_SLEW           0.12

# Delay buffers ahead of the cfg_clk tree, until it is within the tolerance
# of core_clk's insertion delay
set CFG_DELAY_BUFFER       sky130_fd_sc_hd__clkbuf_2
set CFG_DELAY_STAGES_MAX   40
set CFG_MATCH_TOLERANCE    0.08

# Port registers of each clock against their mean arrival, at every corner
set PORT_SKEW_LIMIT        0.35

# ==============================================================================
# Repair
# ==============================================================================

set SETUP_SLACK_MARGIN     0.0
set HOLD_SLACK_MARGIN      0.10

# ==============================================================================
# Placement padding
# ==============================================================================

# Sites kept free left and right of a cell in every legalization from the tree
# on. Abutting pairs whose npc shapes leave a notch under 0.27 um (rule npc.2)
# all have conb_1 on one side or and2_0 on the right.
set PLACEMENT_PADDING {
    sky130_fd_sc_hd__conb_1 {1 1}
    sky130_fd_sc_hd__and2_0 {1 0}
}
