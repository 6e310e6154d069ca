# A top outline with three faults for the outline check: a die 24 um wider
# (aspect 1.37 and 150,762 um2), a 14 um channel, and lanes that no longer
# fit the core's height with it.
export DIE_AREA = 0 0 454.704 331.56
export CORE_AREA = 1.08 1.08 453.624 330.48
export LRE_LANE_CHANNEL = 14.0
