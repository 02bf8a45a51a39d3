# TIMING AFTER THE TREE

# Port budgets count from the tree's mean arrival, so the constraints are read again now that it stands.
set ::clock_tree_built 1
read_sdc $::env(KILKEE_PC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(LAYOUT_DIR)/kilkee_pc/clock_balance.tcl

repair_timing_helper
detailed_placement
check_placement -verbose

# CLOCK NETS ACROSS A LANE

# The tree builder gives its upper levels double width and spacing. A net that crosses a lane can only run on
# TopMetal2 there, one net a track (floorplan, TopMetal2 track budget), so it keeps that layer's own width, as
# the trunk does. Left to the global router, it gave the rule up only after its congestion rounds had failed.
set block [ord::get_db_block]
set lanes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [$inst findITerm clk] ne "NULL" } {
    lappend lanes [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule eq "NULL" || [$rule getName] eq "CLK_TRUNK" } {
    continue
  }
  set xs [concat {*}[lmap iterm [$net getITerms] { list [[[$iterm getInst] getBBox] xMin] [[[$iterm getInst] getBBox] xMax] }]]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  foreach lane $lanes {
    if { $x0 < [lindex $lane 0] && $x1 > [lindex $lane 1] } {
      $net setNonDefaultRule NULL
      puts "Clock net across a lane keeps the default rule: [$net getName]"
      break
    }
  }
}
