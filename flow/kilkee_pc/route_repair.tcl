# HOLD ON ROUTED WIRES

# A RAM's data pins hold for about 1 ns, so a few of them lose more hold from global routing to extracted
# wires than the margin kept there. The trunk's layers are set again first, since the repair routes anew.
source $::env(LAYOUT_DIR)/kilkee_pc/trunk_layers.tcl
repair_routed_timing -hold_margin 0.05 -skip_layers \
  -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
