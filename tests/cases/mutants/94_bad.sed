# -----------------------------------------------------------------------------
# 94_bad.sed             A task_user mutant that its lanes do reach
# -----------------------------------------------------------------------------

# task_user.sv line 286: the effective-channel loads start after the first step
286s/steps_started == steps/steps_started != 4'd0/
