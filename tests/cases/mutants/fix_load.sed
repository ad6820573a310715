# -----------------------------------------------------------------------------
# fix_load.sed           Stall fix: flush counter never loaded
# -----------------------------------------------------------------------------

# bfjd.sv: the load condition of flush_count stuck at 0
s/end else if (solve_abort) begin/end else if (1'b0) begin/
