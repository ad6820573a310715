# -----------------------------------------------------------------------------
# fix_mask.sed           Stall fix: lane results never masked
# -----------------------------------------------------------------------------

# bfjd.sv: lanes_flushing left out of every result's valid bit
s/result_valid\[i\] *= lane_results\[i\]\.valid && !lanes_flushing;/result_valid[i]           = lane_results[i].valid;/
