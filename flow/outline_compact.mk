# Written by scripts/outline.py --compact from the frozen figures of flow/outline.mk
# top: cells 398436 um2 with 3855 scan flops, RAMs 481333 um2, utilization 0.5294
# compact 2403.36 x 3088.26 um, 7.422 mm2, band 653.94 um
export TOP_DIE_AREA = 0 0 2403.36 3088.26
export TOP_CORE_AREA = 4.80 7.56 2398.56 3080.70
export CHANNEL_WIDTH = 39.84
export BAND_HEIGHT = 653.94
