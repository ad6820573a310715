# -----------------------------------------------------------------------------
# 104.sed                Mutant 104 of task_solve for the equivalence run
# -----------------------------------------------------------------------------

# task_solve.sv line 500: 'state == STATE_TURN' stuck at 0 in the clear of parks
500s/state == STATE_TURN/1'b0/
