# ------------------------------------------------------------------------------
# eco2_noise.sdc          Area-first build of the ECO 2 noise term
# ------------------------------------------------------------------------------

# No clock is given, so synthesis builds the term for area. Its paths are
# timed in the layout, where repair sizes and buffers them.
