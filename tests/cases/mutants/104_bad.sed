# -----------------------------------------------------------------------------
# 104_bad.sed            A task_solve mutant that its lanes do reach
# -----------------------------------------------------------------------------

# task_solve.sv line 554: a parked term is issued without its negate
554s/lane_op\[l\].negate <= 1'b1;/lane_op[l].negate <= 1'b0;/
