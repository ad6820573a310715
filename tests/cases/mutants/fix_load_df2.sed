# -----------------------------------------------------------------------------
# fix_load_df2.sed       Stall fix: flush loaded after DF2 solves only
# -----------------------------------------------------------------------------

# bfjd.sv: an abandoned DF1 solve leaves its results unmasked
s/end else if (solve_abort) begin/end else if (solve_abort \&\& solve_field) begin/
