# -----------------------------------------------------------------------------
# 110_bad.sed            A pivot mutant that changes r, for the sweep's bad case
# -----------------------------------------------------------------------------

# pivot.sv line 42: pair_set[12] inverted, which moves the normalize of d below 2^26
42s/if (pair_set\[k\])/if ((k == 12) ? !pair_set[k] : pair_set[k])/
