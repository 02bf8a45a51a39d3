read_db $::env(ODB)

set file [open $::env(TARGETS)]
set targets [read $file]
close $file
set block [ord::get_db_block]
set design [$block getName]
set plan [dict get $targets $design]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc um { value } {
  return [expr { $value / double($::dbu) }]
}

proc judge { condition text } {
  if { [uplevel 1 [list expr $condition]] } {
    incr ::passed
    puts "PASS $text"
  } else {
    incr ::failed
    puts "FAIL $text"
  }
}

# A setting of the flow's configuration, or of the configuration that it includes from the flow's folder
proc setting { file name } {
  set text [read [set channel [open $file]]]
  close $channel
  if { [regexp -line "^\\s*export\\s+$name\\s*\\??=\\s*(.*?)\\s*$" $text -> value] } {
    return $value
  }
  if { [regexp -line {^include \$\(LAYOUT_DIR\)/(\S+)$} $text -> included] } {
    return [setting [file join [file dirname $file] .. $included] $name]
  }
  error "$file sets no $name"
}

# Gap between two boxes; negative where they overlap.
proc gap { a b } {
  set dx [expr { max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax]) }]
  set dy [expr { max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax]) }]
  return [um [expr { max($dx, $dy) }]]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set rams {}
set blocks {}
set cell_area 0.0
set ram_area 0.0
set block_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isFiller] } {
    continue
  } elseif { [$master isBlock] && [string match RM_IHPSG13_* [$master getName]] } {
    lappend rams $inst
    set ram_area [expr { $ram_area + $area }]
  } elseif { [$master isBlock] } {
    lappend blocks $inst
    set block_area [expr { $block_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# FLOW SETTINGS

set layer [setting $::env(CONFIG) MAX_ROUTING_LAYER]
judge { $layer eq [dict get $plan routing_layer] } "routing layers: MAX_ROUTING_LAYER is $layer, the plan [dict get $plan routing_layer]"
set prefix [expr { $design eq "kilkee_lane" ? "LANE" : "TOP" }]
foreach {name box} [list DIE_AREA $die CORE_AREA $core] {
  set outline [lmap value [setting $::env(OUTLINE) ${prefix}_$name] { expr { round($value * $dbu) } }]
  set placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  judge { $outline eq $placed } "outline: the $name is [lmap v $placed { um $v }], the outline's ${prefix}_$name [lmap v $outline { um $v }]"
}

# UTILIZATION

# Hardened blocks leave the core with their footprints, so the channels count as the top's area.
set core_area [expr { [um [$core dx]] * [um [$core dy]] - $block_area }]
set utilization [expr { 100 * ($cell_area + $ram_area) / $core_area }]
lassign [dict get $targets utilization] aim tolerance
judge { abs($utilization - $aim) <= $tolerance } [format "utilization: %.1f%% (cells %.0f um2, RAMs %.0f um2, core %.0f um2), aim %.0f%% +-%.0f" \
  $utilization $cell_area $ram_area $core_area $aim $tolerance]

# MACRO ORIENTATION AND FLUSH EDGES

set found {}
dict for {pattern want} [dict get $plan rams] {
  set matches [lmap inst $rams { expr { [string match $pattern [$inst getName]] ? $inst : [continue] } }]
  if { [llength $matches] != 1 } {
    judge 0 "macros: $pattern matches [llength $matches] RAMs, not one"
    continue
  }
  set inst [lindex $matches 0]
  lappend found $inst
  set name [$inst getName]
  judge { [$inst getOrient] eq [dict get $want orientation] } "orientation: $name is [$inst getOrient], the plan [dict get $want orientation]"
  set box [$inst getBBox]
  set distance [dict create \
    west [expr { [$box xMin] - [$core xMin] }] east [expr { [$core xMax] - [$box xMax] }] \
    south [expr { [$box yMin] - [$core yMin] }] north [expr { [$core yMax] - [$box yMax] }]]
  set flush [lmap edge {west east south north} { expr { [dict get $distance $edge] == 0 ? $edge : [continue] } }]
  judge { [lsort $flush] eq [lsort [dict get $want flush]] } "keep-out: $name is flush with the core's edges {$flush}, the plan {[dict get $want flush]}"
}
foreach inst $rams {
  if { [lsearch $found $inst] < 0 } {
    judge 0 "macros: [$inst getName] is not in the plan"
  }
}

# LANE ORIENTATION

if { [dict exists $plan lanes] } {
  dict for {name want} [dict get $plan lanes] {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      judge 0 "lanes: no $name"
    } else {
      judge { [$inst getOrient] eq $want } "orientation: $name is [$inst getOrient], the plan $want"
    }
  }
}

# KEEP-OUTS

set ram_gap [dict get $targets ram_gap]
set near {}
for { set i 0 } { $i < [llength $rams] } { incr i } {
  foreach other [concat [lrange $rams $i+1 end] $blocks] {
    set space [gap [[lindex $rams $i] getBBox] [$other getBBox]]
    if { $space < $ram_gap } {
      lappend near "[[lindex $rams $i] getName] and [$other getName] [format %.2f $space] um"
    }
  }
}
judge { [llength $near] == 0 } "keep-out: RAMs at least $ram_gap um from each other and from hardened blocks [join $near {, }]"

# A lane's channel lies beyond its interface edge, the east one; at the top it lies between two lanes.
set channel [dict get $targets channel]
set channels {}
if { [llength $blocks] == 0 } {
  lappend channels [list [expr { [um [$die xMax]] - $channel }] [um [$die xMax]]]
} else {
  # lanes side by side, that is level with each other, face a channel across the gap between them
  set lanes [lsort -real -index 0 [lmap inst $blocks { set box [$inst getBBox]; list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]] }]]
  for { set i 0 } { $i < [llength $lanes] } { incr i } {
    lassign [lindex $lanes $i] x0 x1 y0 y1
    set next ""
    foreach other [lrange $lanes $i+1 end] {
      lassign $other ox0 ox1 oy0 oy1
      if { $ox0 >= $x1 && $oy0 < $y1 && $oy1 > $y0 && ($next eq "" || $ox0 < [lindex $next 0]) } {
        set next $other
      }
    }
    if { $next ne "" && [lindex $next 0] - $x1 <= $channel } {
      lappend channels [list $x1 [lindex $next 0] [expr { max($y0, [lindex $next 2]) }] [expr { min($y1, [lindex $next 3]) }]]
    }
  }
  judge { [llength $channels] == 2 } "channels: [llength $channels] channels of at most $channel um between the lanes, the plan 2"
}
set inside {}
foreach inst $rams {
  set box [$inst getBBox]
  foreach span $channels {
    lassign [concat $span [list 0 [um [$die yMax]]]] x0 x1 y0 y1
    if { [um [$box xMax]] > $x0 && [um [$box xMin]] < $x1 && [um [$box yMax]] > $y0 && [um [$box yMin]] < $y1 } {
      lappend inside [$inst getName]
    }
  }
}
judge { [llength $inside] == 0 } "keep-out: no RAM within the channels ([join $channels {, }] um) $inside"

# PIN SIDES

set wrong {}
set pins 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  incr pins
  set name [$bterm getName]
  set side ""
  foreach {pattern edge} [dict get $plan pins] {
    if { [string match $pattern $name] } {
      set side $edge
      break
    }
  }
  set box [$bterm getBBox]
  set at [expr { [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : \
    [$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : "inside" }]
  if { $side eq "" || $at ne $side } {
    lappend wrong "$name $at (plan: [expr { $side eq "" ? "none" : $side }])"
  }
}
judge { [llength $wrong] == 0 } "pin sides: $pins signal pins on their planned edges [lrange $wrong 0 9]"

# SCAN

# A scan enable may pass through buffers on its way from scan_en, nothing else. Lockup latches are not flops.
proc from_scan_en { net } {
  for { set hops 0 } { $hops < 50 } { incr hops } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] eq "scan_en" } {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
set plain {}
set loose {}
set scan 0
set gates 0
set fed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] || [$master isBlock] || [string match *lockup* [$inst getName]] } {
    continue
  }
  set enable [$inst findITerm SCE]
  if { [string match sg13g2_sdf* [$master getName]] } {
    incr scan
  } elseif { [string match sg13g2_slgcp_* [$master getName]] } {
    incr gates
  } else {
    lappend plain "[$inst getName] ([$master getName])"
    continue
  }
  set net [$enable getNet]
  if { $net eq "NULL" } {
    lappend loose [$inst getName]
  } elseif { ![dict exists $fed [$net getName]] } {
    dict set fed [$net getName] [from_scan_en $net]
  }
  if { $net ne "NULL" && ![dict get $fed [$net getName]] } {
    lappend loose [$inst getName]
  }
}
judge { [llength $plain] == 0 && $scan > 0 } "scan: $scan scan flops, [llength $plain] flops without scan [lrange $plain 0 4]"
judge { [llength $loose] == 0 } "scan: the scan enable of $scan flops and $gates clock gates comes from scan_en [lrange $loose 0 4]"
set stitched 0
set chains 0
foreach bterm [$block getBTerms] {
  if { [string match scan_in* [$bterm getName]] } {
    incr chains
    if { [$bterm getNet] ne "NULL" && [llength [lmap iterm [[$bterm getNet] getITerms] { expr { [[$iterm getMTerm] getName] eq "SCD" ? 1 : [continue] } }]] > 0 } {
      incr stitched
    }
  }
}
puts "NOTE scan: $stitched of $chains chains stitched; chains are stitched after the first global placement"

# SPARE CELLS

# Spare groups: their count against the top's other cells, the mix of each group, ties, clock, reset and scan
# of the flip-flops, and the greatest distance from a band cell to the nearest group.
if { [dict exists $plan spares] } {
  set want [dict get $plan spares]
  set spares {}
  set others 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isFiller] || [$master isBlock] || [string match *tap* [$master getName]] } {
      continue
    }
    if { [regexp {^spare_(\d+)_} [$inst getName] -> group] } {
      dict lappend spares $group $inst
    } else {
      incr others
    }
  }
  set count [llength [concat {*}[dict values $spares]]]
  # the tie cells that hold the spares' inputs are no spares themselves
  set usable [llength [lmap inst [concat {*}[dict values $spares]] { expr { [string match sg13g2_tielo [[$inst getMaster] getName]] ? [continue] : $inst } }]]
  set share [expr { $others > 0 ? 100.0 * $usable / $others : 0 }]
  lassign [dict get $want share] low high
  judge { [dict size $spares] >= [dict get $want groups] && $share >= $low && $share <= $high } \
    [format "spares: %d groups, %d cells, %d usable, %.2f%% of the top's %d other cells, the plan %d groups and %.1f%% to %.1f%%" \
    [dict size $spares] $count $usable $share $others [dict get $want groups] $low $high]
  set short {}
  set untied {}
  # the core reset's net ahead of the buffers that repair puts into its tree
  proc reset_root { net } {
    for { set hops 0 } { $hops < 50 && $net ne "NULL" } { incr hops } {
      set from ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set from [$iterm getInst]
        }
      }
      if { $from eq "" || ![string match sg13g2_buf_* [[$from getMaster] getName]] } {
        return $net
      }
      set net [[$from findITerm A] getNet]
    }
    return $net
  }
  set reset [reset_root [[[$block findInst [dict get $want reference]] findITerm RESET_B] getNet]]
  dict for {group insts} $spares {
    set masters [lsort [lmap inst $insts { [$inst getMaster] getName }]]
    if { $masters ne [lsort [dict get $want mix]] } {
      lappend short "group $group: $masters"
    }
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set driver ""
        if { $net ne "NULL" } {
          foreach other [$net getITerms] {
            if { [$other isOutputSignal] } {
              set driver [[[$other getInst] getMaster] getName]
            }
          }
        }
        set ok [expr { $driver eq "sg13g2_tielo" }]
        if { $pin eq "CLK" } {
          set ok [expr { $net ne "NULL" && [string match -nocase *clk* [$net getName]] }]
        } elseif { $pin eq "RESET_B" } {
          set ok [expr { $net ne "NULL" && [reset_root $net] eq $reset }]
        } elseif { $pin in {SCD SCE} } {
          set ok [expr { $net ne "NULL" }]
        }
        if { !$ok } {
          lappend untied "[$inst getName]/$pin"
        }
      }
    }
  }
  judge { [llength $short] == 0 } "spares: every group holds [llength [dict get $want mix]] cells of the plan's mix [lrange $short 0 2]"
  judge { [llength $untied] == 0 } "spares: every gate input tied low, every flip-flop on a clock, the core reset, the scan enable and a chain [lrange $untied 0 4]"
  # a group's centre is the mean of its cells' centres, and distances run along the routing grid
  set centres {}
  dict for {group insts} $spares {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
      set box [$inst getBBox]
      incr sum_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      incr sum_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    lappend centres [list [expr { $sum_x / [llength $insts] }] [expr { $sum_y / [llength $insts] }]]
  }
  set worst 0
  set worst_name ""
  set band_y0 [$core yMin]
  set band_y1 [$core yMax]
  foreach lane $blocks {
    set box [$lane getBBox]
    if { [$box yMin] <= [$core yMin] } {
      set band_y0 [expr { max($band_y0, [$box yMax]) }]
    } else {
      set band_y1 [expr { min($band_y1, [$box yMin]) }]
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isFiller] || [$master isBlock] || [string match spare_* [$inst getName]] } {
      continue
    }
    set box [$inst getBBox]
    if { [$box yMin] < $band_y0 || [$box yMax] > $band_y1 } {
      continue
    }
    set nearest ""
    foreach centre $centres {
      lassign $centre x y
      set distance [expr { abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y) }]
      if { $nearest eq "" || $distance < $nearest } {
        set nearest $distance
      }
    }
    if { $nearest > $worst } {
      set worst $nearest
      set worst_name [$inst getName]
    }
  }
  judge { [um $worst] <= [dict get $want distance] } [format "spares: every band cell within %.1f um of a group's centre along x and y (%s), the plan %.0f um" \
    [um $worst] $worst_name [dict get $want distance]]
}

if { $failed > 0 } {
  puts "FLOORPLAN TARGETS FAIL: $design, $failed of [expr { $passed + $failed }] failed"
  exit 1
}
puts "FLOORPLAN TARGETS PASS: $design, $passed of $passed"
