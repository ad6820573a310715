# ------------------------------------------------------------------------------
# eco.tcl                 Repair settings of the ECO scripts
# ------------------------------------------------------------------------------

# Setup slack kept on the touched paths. The start's own worst slack lies
# above it, so only paths through the new cells are repaired.
set ECO_SETUP_MARGIN       0.20

# Hold is repaired only where it is missed: the start meets it at sign-off,
# and padding the ends that meet it narrowly would add cells far from the
# change.
set ECO_HOLD_MARGIN        0.0
