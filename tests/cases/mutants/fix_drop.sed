# -----------------------------------------------------------------------------
# fix_drop.sed           Abandoned solve: symbols held in sym_tx not counted
# -----------------------------------------------------------------------------

# task_solve.sv: DROPPED_SYMBOLS of an abandoned field without the row that
# sym_tx held back
s/dropped <= 9'(unknowns) - symbols_sent + 9'(tx_held);/dropped <= 9'(unknowns) - symbols_sent;/
