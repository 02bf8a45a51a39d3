# HOLD ON ROUTED WIRES

# A few of the low-power lane's chain input paths miss hold at the fast corner by a few ps on extracted wires,
# past the margin that the tree's repair keeps on estimated ones, so hold is repaired once more after the
# detailed route.
repair_routed_timing -hold_margin 0.05 -skip_layers \
  -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
