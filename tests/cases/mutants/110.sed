# -----------------------------------------------------------------------------
# 110.sed                Mutant 110 of pivot for the equivalence run
# -----------------------------------------------------------------------------

# pivot.sv line 43: pair_set[4] inverted as the condition (line 42) of zero_pairs = 5'(PAIRS - 1 - k)
42s/if (pair_set\[k\])/if ((k == 4) ? !pair_set[k] : pair_set[k])/
