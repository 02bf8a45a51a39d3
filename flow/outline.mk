# Written by scripts/outline.py from the first synthesis of both levels
# lane: cells 457388 um2 with 4138 scan flops, RAMs 263383 um2, utilization 0.5299
# top: cells 375885 um2 with 3519 scan flops, RAMs 481333 um2, utilization 0.5300
# strip 6004.80 x 1205.82 um, aspect 4.980
export LANE_DIE_AREA = 0 0 1159.20 1190.70
export LANE_CORE_AREA = 4.80 3.78 1154.40 1186.92
export TOP_DIE_AREA = 0 0 6004.80 1205.82
export TOP_CORE_AREA = 4.80 7.56 6000.00 1198.26
export CHANNEL_WIDTH = 39.84
export CENTER_WIDTH = 1278.72
