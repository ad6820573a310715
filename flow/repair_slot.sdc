# ------------------------------------------------------------------------------
# repair_slot.sdc         Timed build of the slot-timing repair
# ------------------------------------------------------------------------------

# The lead counter's zero test and the late event feed the LATE_FILTER
# counter's carry chain in the same cycle, so the logic is built for delay
# and not for area, with a bound on every path from a register to a D pin.
set_max_delay 2.0 -from [all_inputs] -to [all_outputs]
