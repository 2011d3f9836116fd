# HOLD REPAIR
# Repair of the ends that miss their hold margin only. Without
# -hold_missed_only the place-and-route tool also pads ends that already
# meet the margin, which gave release 1.0 some 4,500 hold cells that its
# routed block did not need.
proc repair_hold_misses {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}
