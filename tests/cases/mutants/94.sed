# -----------------------------------------------------------------------------
# 94.sed                 Mutant 94 of task_user for the equivalence run
# -----------------------------------------------------------------------------

# task_user.sv line 286: more_steps stuck at 0 in '!more_steps'
286s/!more_steps/!1'b0/
