#!/bin/sh
# Stand-in for the bench in make late-sweep-bad: it answers late_last as a
# passing run would, but the set offered for T + 25,999 completes one cycle
# early, so the sweep never reaches that cycle and must fail.
offer=$(echo "$@" | sed -n 's/.*+offer=\([0-9]*\).*/\1/p')
complete=$((offer + 129))
test $complete -eq 25999 && complete=25998
echo "slot 2 user 5: offered from T + $offer, set complete at T + $complete"
echo "slot 2 DF1: symbols leave from T + 45804 to T + 47075, 4919 cycles before the solve deadline T + 51994"
echo "BENCH PASS"
