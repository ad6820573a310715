# -----------------------------------------------------------------------------
# 104_prove_bad.sed      A task_solve change that the park proof must refuse
# -----------------------------------------------------------------------------

# task_solve.sv line 505: a park that fires keeps its valid bit
505s/parks\[park_select\].valid <= 1'b0;/parks[park_select].valid <= 1'b1;/
