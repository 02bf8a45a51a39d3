# Written by scripts/outline.py from the first synthesis of both levels
# lane: cells 480295 um2 with 4474 scan flops, RAMs 263383 um2, utilization 0.5300
# top: cells 398436 um2 with 3855 scan flops, RAMs 481333 um2, utilization 0.5300
# strip 6089.76 x 1224.72 um, aspect 4.972
export LANE_DIE_AREA = 0 0 1176.96 1209.60
export LANE_CORE_AREA = 4.80 3.78 1172.16 1205.82
export TOP_DIE_AREA = 0 0 6089.76 1224.72
export TOP_CORE_AREA = 4.80 7.56 6084.96 1217.16
export CHANNEL_WIDTH = 39.84
export CENTER_WIDTH = 1292.64
