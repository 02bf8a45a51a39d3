read_db $::env(ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set touched {}
set added {}

proc um { value } {
  return [format %.2f [expr { $value / double($::dbu) }]]
}

proc find_inst { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    error "no instance $name in the start database"
  }
  return $inst
}

proc touch { net } {
  if { [lsearch -exact $::touched $net] < 0 } {
    lappend ::touched $net
  }
}

# INSTANCE/PIN names the net on that pin; any other name is a net of the patch, made on first use.
proc patch_net { spec } {
  set slash [string last / $spec]
  if { $slash > 0 } {
    set inst [find_inst [string range $spec 0 [expr { $slash - 1 }]]]
    set iterm [$inst findITerm [string range $spec [expr { $slash + 1 }] end]]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      error "no net on $spec"
    }
    return [$iterm getNet]
  }
  set net [$::block findNet $spec]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $::block $spec]
  }
  return $net
}

proc connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    error "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    $iterm disconnect
    touch $old
  }
  $iterm connect $net
  touch $net
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

proc loads { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend found $iterm
    }
  }
  return $found
}

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# Cells whose every output is unloaded; the sweep takes only those that the patch left so.
proc dead_cells {} {
  set dead {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master isFiller] || [$master getType] ne "CORE" } {
      continue
    }
    set outputs 0
    set used 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        incr outputs
        set net [$iterm getNet]
        if { $net ne "NULL" && ([llength [loads $net]] > 0 || [llength [$net getBTerms]] > 0) } {
          incr used
        }
      }
    }
    if { $outputs > 0 && $used == 0 } {
      lappend dead [$inst getName]
    }
  }
  return $dead
}

# START

set start_cells [$block getInsts]
set dead_before [dead_cells]
source $::env(LAYOUT_DIR)/common/routing.tcl
global_route -start_incremental

# PATCH

set near {}
set patch [open $::env(PATCH)]
while { [gets $patch line] >= 0 } {
  set line [string trim $line]
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  set words [split [regsub -all {\s+} $line " "] " "]
  switch [lindex $words 0] {
    cell {
      lassign $words - name master_name
      set master [$db findMaster $master_name]
      if { $master eq "NULL" } {
        error "no cell $master_name"
      }
      if { [$block findInst $name] ne "NULL" } {
        error "$name is in the start database already"
      }
      set inst [odb::dbInst_create $block $master $name]
      lappend added $inst
      foreach pair [lrange $words 3 end] {
        set equal [string first = $pair]
        set pin [string range $pair 0 [expr { $equal - 1 }]]
        set value [string range $pair [expr { $equal + 1 }] end]
        if { $pin eq "near" } {
          dict set near $name [find_inst $value]
        } else {
          connect $inst $pin [patch_net $value]
        }
      }
      puts "ECO cell $name $master_name"
    }
    move {
      lassign $words - spec net_name
      set slash [string last / $spec]
      set inst [find_inst [string range $spec 0 [expr { $slash - 1 }]]]
      set pin [string range $spec [expr { $slash + 1 }] end]
      set old [[$inst findITerm $pin] getNet]
      connect $inst $pin [patch_net $net_name]
      puts "ECO move $spec from [$old getName] to $net_name"
    }
    default {
      error "unknown patch line: $line"
    }
  }
}
close $patch

# SWEEP

set swept {}
foreach name [dead_cells] {
  if { [lsearch -exact $dead_before $name] < 0 } {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] } {
        touch [$iterm getNet]
      }
    }
    lappend swept $name
    odb::dbInst_destroy $inst
  }
}
puts "ECO swept [llength $swept] dead cells: [join $swept { }]"

# PLACEMENT

# Each new cell starts on the cell it sits beside. Fill is taken out of a window round that spot; every start
# cell is locked while the new ones are legalized, and fill that no new cell covers goes back as it was.
set window_x [expr { 12 * $dbu }]
set window_y [expr { 8 * $dbu }]
set removed {}
foreach inst $added {
  set anchor [dict get $near [$inst getName]]
  set box [$anchor getBBox]
  $inst setOrient [$anchor getOrient]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  set xl [expr { [$box xMin] - $window_x }]
  set xh [expr { [$box xMax] + $window_x }]
  set yl [expr { [$box yMin] - $window_y }]
  set yh [expr { [$box yMax] + $window_y }]
  foreach cell [$block getInsts] {
    if { ![string match sg13g2_fill_* [[$cell getMaster] getName]] } {
      continue
    }
    set fill [$cell getBBox]
    if { [$fill xMax] > $xl && [$fill xMin] < $xh && [$fill yMax] > $yl && [$fill yMin] < $yh } {
      lappend removed [list [$cell getName] [[$cell getMaster] getName] [$fill xMin] [$fill yMin] [$cell getOrient]]
      odb::dbInst_destroy $cell
    }
  }
}

set status {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $added $inst] < 0 } {
    dict set status [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
set moved 0
dict for {name value} $status {
  set inst [$block findInst $name]
  $inst setPlacementStatus [lindex $value 0]
  if { [$inst getLocation] ne [lindex $value 1] || [$inst getOrient] ne [lindex $value 2] } {
    puts "ECO moved start cell $name from [lindex $value 1] to [$inst getLocation]"
    incr moved
  }
}
if { $moved > 0 } {
  error "legalization moved $moved start cells"
}

set covered {}
foreach item $removed {
  lassign $item name master_name x y orient
  set master [$db findMaster $master_name]
  set xh [expr { $x + [$master getWidth] }]
  set yh [expr { $y + [$master getHeight] }]
  set hit 0
  foreach inst $added {
    set box [$inst getBBox]
    if { [$box xMax] > $x && [$box xMin] < $xh && [$box yMax] > $y && [$box yMin] < $yh } {
      set hit 1
    }
  }
  if { $hit } {
    lappend covered $name
  } else {
    set cell [odb::dbInst_create $block $master $name]
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
}
puts "ECO fill under new cells: [llength $covered]: [join [lsort $covered] { }]"
foreach inst $added {
  lassign [center $inst] x y
  lassign [center [dict get $near [$inst getName]]] ax ay
  puts "ECO placed [$inst getName] at ([um [lindex [$inst getLocation] 0]], [um [lindex [$inst getLocation] 1]]) [$inst getOrient],\
    [um [expr { abs($x - $ax) + abs($y - $ay) }]] um from [[dict get $near [$inst getName]] getName]"
}

# CLOCK, RESET AND SCAN

# A clock net's root is found through the tree's buffers and inverters; the new flop takes the nearest leaf of its reference
# register's root that can take one more sink within the library's fanout limit of 8.
proc clock_root { net } {
  set inversions 0
  while { 1 } {
    set iterm [driver $net]
    if { $iterm eq "NULL" } {
      return [list $net $inversions]
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_inv_* $master] } {
      incr inversions
    } elseif { ![string match sg13g2_buf_* $master] } {
      return [list $net [expr { $inversions % 2 }]]
    }
    set net [[$inst findITerm A] getNet]
  }
}

set flop [find_inst $::env(FLOP)]
set reference [find_inst $::env(REFERENCE)]
set root [clock_root [[$reference findITerm CLK] getNet]]
set best ""
foreach net [$block getNets] {
  if { ![string match clknet_leaf_* [$net getName]] || [llength [loads $net]] >= 8 } {
    continue
  }
  set iterm [driver $net]
  if { $iterm eq "NULL" || [clock_root $net] ne $root } {
    continue
  }
  set span [distance [$iterm getInst] $flop]
  if { $best eq "" || $span < [lindex $best 1] } {
    set best [list $net $span]
  }
}
lassign $best leaf span
connect $flop CLK $leaf
puts "ECO clock [$leaf getName] of root [[lindex $root 0] getName], [llength [loads $leaf]] sinks, its driver [um $span] um away"

# The chain takes the flop between the leaf's nearest scan flop and the flop that follows it, so that the
# chain's hop stays on one leaf.
set previous ""
foreach iterm [loads $leaf] {
  set inst [$iterm getInst]
  if { $inst eq $flop || [$inst findITerm SCD] eq "NULL" } {
    continue
  }
  set q [[$inst findITerm Q] getNet]
  set next ""
  foreach load [loads $q] {
    if { [[$load getMTerm] getName] eq "SCD" } {
      set next [$load getInst]
    }
  }
  if { $next eq "" } {
    continue
  }
  set span [distance $inst $flop]
  if { $previous eq "" || $span < [lindex $previous 2] } {
    set previous [list $inst $next $span]
  }
}
lassign $previous before after
connect $flop SCD [[$before findITerm Q] getNet]
connect $after SCD [[$flop findITerm Q] getNet]
puts "ECO scan [$before getName] -> [$flop getName] -> [$after getName]; clocks\
  [[[$before findITerm CLK] getNet] getName], [[[$after findITerm CLK] getNet] getName]"

set enable ""
foreach iterm [loads $leaf] {
  set net [[$iterm getInst] findITerm SCE]
  if { $net eq "NULL" || [$iterm getInst] eq $flop } {
    continue
  }
  set net [$net getNet]
  if { [llength [loads $net]] < 8 && ($enable eq "" || [distance [$iterm getInst] $flop] < [lindex $enable 1]) } {
    set enable [list $net [distance [$iterm getInst] $flop]]
  }
}
connect $flop SCE [lindex $enable 0]
puts "ECO scan enable [[lindex $enable 0] getName], [llength [loads [lindex $enable 0]]] loads"
puts "ECO reset [[[$flop findITerm RESET_B] getNet] getName], [llength [loads [[$flop findITerm RESET_B] getNet]]] loads"

# ROUTING

# Only the nets whose pins changed are routed again. The sign-off's frozen check holds the grid and the trunk
# on the top two layers.
set rerouted {}
foreach net $touched {
  if { [$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] == 0 } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  lappend rerouted [$net getName]
}
puts "ECO nets routed again: [llength $rerouted]: [join [lsort $rerouted] { }]"
global_route -end_incremental

detailed_route -output_drc $::env(OUT)_drc.rpt -verbose 1

# METAL FILL

# The release top's metal fill is in the database, and the detailed router does not keep clear of it. Fill
# on Metal1 to Metal5 that comes within spacing of a wire near the new routes goes; the top two layers stay
# frozen, and no rerouted net uses them.
proc wire_boxes { wire margin } {
  set boxes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  set layer ""
  while { 1 } {
    set op [$decoder next]
    if { $op == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $op <= $odb::dbWireDecoder_VWIRE } {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
      set point [lrange [$decoder getPoint] 0 1]
      if { $last ne "" } {
        lassign $last x0 y0
        lassign $point x1 y1
        lappend boxes [list $layer [expr { min($x0, $x1) - $margin }] [expr { min($y0, $y1) - $margin }] \
          [expr { max($x0, $x1) + $margin }] [expr { max($y0, $y1) + $margin }]]
      }
      set last $point
    } elseif { $op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA } {
      set via [expr { $op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia] }]
      lassign $last x y
      foreach end [list [$via getBottomLayer] [$via getTopLayer]] {
        lappend boxes [list [$end getName] [expr { $x - $margin }] [expr { $y - $margin }] \
          [expr { $x + $margin }] [expr { $y + $margin }]]
      }
      set layer [[$decoder getLayer] getName]
    }
  }
  return $boxes
}

proc overlaps { a b } {
  return [expr { [lindex $a 2] > [lindex $b 0] && [lindex $a 0] < [lindex $b 2] && \
    [lindex $a 3] > [lindex $b 1] && [lindex $a 1] < [lindex $b 3] }]
}

set reach [expr { 5 * $dbu }]
set regions {}
foreach name $rerouted {
  set box [[[$block findNet $name] getWire] getBBox]
  lappend regions [list [expr { [$box xMin] - $reach }] [expr { [$box yMin] - $reach }] \
    [expr { [$box xMax] + $reach }] [expr { [$box yMax] + $reach }]]
}
set near_boxes {}
set margin [expr { 650 * $dbu / 1000 }]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { [$net isSpecial] || $wire eq "NULL" } {
    continue
  }
  set box [$wire getBBox]
  set span [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach region $regions {
    if { [overlaps $span $region] } {
      lappend near_boxes {*}[wire_boxes $wire $margin]
      break
    }
  }
}

set bin [expr { 20 * $dbu }]
set binned {}
foreach item $near_boxes {
  lassign $item layer xl yl xh yh
  for { set bx [expr { $xl / $bin }] } { $bx <= $xh / $bin } { incr bx } {
    for { set by [expr { $yl / $bin }] } { $by <= $yh / $bin } { incr by } {
      dict lappend binned "$layer,$bx,$by" [lrange $item 1 4]
    }
  }
}
set counts {}
set taken {}
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  if { [lsearch -exact {Metal1 Metal2 Metal3 Metal4 Metal5} $layer] < 0 } {
    continue
  }
  set rect [$fill getRect]
  set span [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  set hit 0
  for { set bx [expr { [$rect xMin] / $bin }] } { $bx <= [$rect xMax] / $bin && !$hit } { incr bx } {
    for { set by [expr { [$rect yMin] / $bin }] } { $by <= [$rect yMax] / $bin && !$hit } { incr by } {
      if { [dict exists $binned "$layer,$bx,$by"] } {
        foreach box [dict get $binned "$layer,$bx,$by"] {
          if { [overlaps $span $box] } {
            set hit 1
            break
          }
        }
      }
    }
  }
  if { $hit } {
    dict incr counts $layer
    lappend taken [list $layer {*}$span]
    odb::dbFill_destroy $fill
  }
}
puts "ECO metal fill removed within spacing of wires near the new routes: $counts"

# The fill session puts the flow's density fill back into these windows: layer and box of each shape taken out.
set windows [open $::env(FILL_WINDOWS) w]
foreach item $taken {
  puts $windows $item
}
close $windows

set new_cells [expr { [llength [$block getInsts]] - [llength $start_cells] + [llength $covered] + [llength $swept] }]
puts "ECO cells: [llength $added] from the patch, [llength $swept] swept, [llength $covered] fill removed"
write_db $::env(OUT)
