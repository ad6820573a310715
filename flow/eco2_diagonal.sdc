# ------------------------------------------------------------------------------
# eco2_diagonal.sdc       Area-first build of the ECO 2 diagonal flags
# ------------------------------------------------------------------------------

# No clock is given, so synthesis builds the decode for area. Its paths are
# timed in the layout, where repair sizes and buffers them.
