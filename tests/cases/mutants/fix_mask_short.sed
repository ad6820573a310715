# -----------------------------------------------------------------------------
# fix_mask_short.sed     Stall fix: flush one cycle short
# -----------------------------------------------------------------------------

# bfjd.sv: the mask ends with flush_count at 1, so the last cycle of the
# flush passes its result
s/assign lanes_flushing = (flush_count != 3'd0);/assign lanes_flushing = (flush_count > 3'd1);/
