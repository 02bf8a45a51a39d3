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

# START

# A metal-only change: every cell, filler and tap stays where the base has it, and the patch only rewires
# spare cells and existing pins.
set start_cells [$block getInsts]
set start_places {}
foreach inst $start_cells {
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
source $::env(LAYOUT_DIR)/common/routing.tcl
global_route -start_incremental

# PATCH

# use SPARE PIN=NET ...   a spare's inputs leave their tie net for the named nets, its output drives a net
# move INSTANCE/PIN NET    a pin of the base leaves its net for the named one
# loads INSTANCE/PIN NET   every load of the net on that pin moves to the named net
set used {}
set patch [open $::env(PATCH)]
while { [gets $patch line] >= 0 } {
  set line [string trim $line]
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  set words [split [regsub -all {\s+} $line " "] " "]
  switch [lindex $words 0] {
    use {
      lassign $words - name
      set inst [find_inst $name]
      if { ![string match spare_* $name] } {
        error "$name is no spare cell"
      }
      if { [lsearch -exact $used $inst] >= 0 } {
        error "$name is used twice"
      }
      lappend used $inst
      # the flow keeps spare gates from repair by dont_touch, which holds their pins too
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      foreach pair [lrange $words 2 end] {
        set equal [string first = $pair]
        connect $inst [string range $pair 0 [expr { $equal - 1 }]] [patch_net [string range $pair [expr { $equal + 1 }] end]]
      }
      $inst setDoNotTouch $kept
      puts "ECO use $name ([[$inst getMaster] getName]) [join [lrange $words 2 end] { }]"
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
    loads {
      lassign $words - spec net_name
      set old [patch_net $spec]
      set new [patch_net $net_name]
      set moved {}
      foreach iterm [loads $old] {
        connect [$iterm getInst] [[$iterm getMTerm] getName] $new
        lappend moved "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      puts "ECO loads of [$old getName] to $net_name: [join $moved { }]"
    }
    default {
      error "unknown patch line: $line"
    }
  }
}
close $patch

# Every input of a spare in use must have left its tie net.
foreach inst $used {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isInputSignal] && $net ne "NULL" && [driver $net] ne "NULL" && \
        [[[[driver $net] getInst] getMaster] getName] eq "sg13g2_tielo" } {
      error "[$inst getName]/[[$iterm getMTerm] getName] is still tied low"
    }
  }
}
set unchanged 1
foreach inst [$block getInsts] {
  set was [dict get $start_places [$inst getName]]
  if { [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne $was } {
    puts "ECO cell [$inst getName] changed from $was"
    set unchanged 0
  }
}
if { !$unchanged } {
  error "the patch moved or changed a cell of the base"
}

# FILL OVER THE SPARES

# The base's metal fill may stand over a spare's pins, which no wire kept clear. Fill within 2 um of a spare
# in use goes before routing, and the fill session puts fill back in those windows where no new wire runs.
set spare_taken {}
set reach_fill [expr { 2 * $dbu }]
foreach inst $used {
  set box [$inst getBBox]
  set window [list [expr { [$box xMin] - $reach_fill }] [expr { [$box yMin] - $reach_fill }] \
    [expr { [$box xMax] + $reach_fill }] [expr { [$box yMax] + $reach_fill }]]
  foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set rect [$fill getRect]
    set span [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    if { $layer in {Metal1 Metal2 Metal3 Metal4 Metal5} && [lindex $span 2] > [lindex $window 0] && \
        [lindex $span 0] < [lindex $window 2] && [lindex $span 3] > [lindex $window 1] && [lindex $span 1] < [lindex $window 3] } {
      lappend spare_taken [list $layer {*}$span]
      odb::dbFill_destroy $fill
    }
  }
}
puts "ECO metal fill removed over the spares in use: [llength $spare_taken] shapes"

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
set taken $spare_taken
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

if { [llength [$block getInsts]] != [llength $start_cells] } {
  error "the ECO changed the number of cells from [llength $start_cells] to [llength [$block getInsts]]"
}
puts "ECO cells: none added, moved or removed; [llength $used] spare cells in use"
write_db $::env(OUT)
