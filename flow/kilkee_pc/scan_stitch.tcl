set ::db [ord::get_db]
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set stripe [expr { 20.0 * $::dbu }]

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc pin_net { inst pin } {
  return [[$inst findITerm $pin] getNet]
}

proc net_of_output { inst } {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Rows of stripes, alternately west to east and east to west, from the south edge up.
proc snake { insts stripe } {
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set row [expr { int($y / $stripe) }]
    lappend keyed [list $row [expr { $row % 2 ? -$x : $x }] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }]
}

# A synchronizer's first stage takes its data from another clock, a port or a constant and feeds one flop only.
proc first_stage { inst } {
  if { [string match *first_stage* [$inst getName]] } {
    return 1
  }
  set q [[$inst findITerm Q] getNet]
  if { $q eq "NULL" } {
    return 0
  }
  set loads {}
  foreach iterm [$q getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [[$iterm getMTerm] getName]
    }
  }
  if { $loads ne "D" || [llength [$q getBTerms]] > 0 } {
    return 0
  }
  set d [[$inst findITerm D] getNet]
  if { $d eq "NULL" || [llength [$d getBTerms]] > 0 } {
    return 1
  }
  foreach iterm [$d getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      if { ![[$driver getMaster] isSequential] } {
        return [string match sg13g2_tie* [[$driver getMaster] getName]]
      }
      return [expr { [pin_net $driver CLK] ne [pin_net $inst CLK] }]
    }
  }
  return 1
}

proc port_net { name } {
  set bterm [$::block findBTerm $name]
  if { $bterm eq "NULL" } {
    error "no port $name"
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# The scan output's driver stood on a constant until now: it takes the chain's last flop instead.
proc drive_port { name flop } {
  set net [port_net $name]
  set q [net_of_output $flop]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if { [string match sg13g2_buf_* $master] } {
        [$driver findITerm A] connect $q
        return
      }
      if { [string match sg13g2_tie* $master] } {
        $iterm disconnect
        continue
      }
      error "$name is driven by [$driver getName] ($master)"
    }
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $q
  }
}

proc lockup { from to index } {
  set name "scan_lockup_$index"
  lassign [center $from] x y
  set latch [odb::dbInst_create $::block [$::db findMaster sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create $::block [$::db findMaster sg13g2_tiehi] "${name}_tie"]
  set high [odb::dbNet_create $::block "${name}_reset_b"]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm D] connect [net_of_output $from]
  [$latch findITerm GATE_N] connect [pin_net $from CLK]
  set q [odb::dbNet_create $::block "${name}_q"]
  [$latch findITerm Q] connect $q
  [$to findITerm SCD] connect $q
  foreach cell [list $latch $tie] {
    $cell setLocation [expr { $x - $x % 480 }] $y
    $cell setPlacementStatus PLACED
  }
}

# BRANCHES

# A branch is the net on the flops' clock pins: the clock port's own, or the clock mux's output.
set branches {}
foreach inst [$::block getInsts] {
  if { [lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0 } {
    dict lappend branches [[pin_net $inst CLK] getName] $inst
  }
}
set ranked [lsort -integer -decreasing -index 1 [lmap {net insts} $branches { list $net [llength $insts] }]]
set main [lindex $ranked 0 0]
puts "Scan branches: [join [lmap item $ranked { join $item {: } }] {, }]"

# CHAINS

# The main branch is cut at its median x into a west and an east chain; the other branches follow the east
# one, each behind a lockup latch.
set flops [dict get $branches $main]
set xs [lsort -integer [lmap inst $flops { lindex [center $inst] 0 }]]
set middle [lindex $xs [expr { [llength $xs] / 2 }]]
set west {}
set east {}
foreach inst $flops {
  if { [lindex [center $inst] 0] < $middle } {
    lappend west $inst
  } else {
    lappend east $inst
  }
}
# A branch behind a clock gate joins the shorter chain instead, largest first, so that gated banks do not
# all land on one chain.
proc gated_branch { name } {
  foreach iterm [[$::block findNet $name] getITerms] {
    if { [$iterm isOutputSignal] && [string match *lgcp* [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

set chains [list [list [snake $west $stripe]] [list [snake $east $stripe]]]
set lengths [list [llength $west] [llength $east]]
foreach item [lrange $ranked 1 end] {
  set chain 1
  if { [gated_branch [lindex $item 0]] && [lindex $lengths 0] < [lindex $lengths 1] } {
    set chain 0
  }
  lset chains $chain end+1 [snake [dict get $branches [lindex $item 0]] $stripe]
  lset lengths $chain [expr { [lindex $lengths $chain] + [lindex $item 1] }]
}

# STITCH

set lockups 0
foreach index {0 1} segments $chains {
  # the last segment ends on a flop that is no synchronizer's first stage
  set last [lindex $segments end]
  for { set at [expr { [llength $last] - 1 }] } { $at > 0 && [first_stage [lindex $last $at]] } { incr at -1 } {}
  set end [lindex $last $at]
  lset segments end [concat [lreplace $last $at $at] [list $end]]

  set previous ""
  set length 0
  foreach segment $segments {
    foreach inst $segment {
      if { $previous eq "" } {
        [$inst findITerm SCD] connect [port_net "scan_in\[$index\]"]
      } elseif { [pin_net $previous CLK] ne [pin_net $inst CLK] } {
        lockup $previous $inst [incr lockups]
      } else {
        [$inst findITerm SCD] connect [net_of_output $previous]
      }
      set previous $inst
      incr length
    }
  }
  drive_port "scan_out\[$index\]" $previous
  puts "Scan chain $index: $length flops, ends on [$previous getName]"
}
puts "Scan lockup latches: $lockups"

# CHECK

set open {}
foreach inst [$::block getInsts] {
  if { [lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0 && [pin_net $inst SCD] eq "NULL" } {
    lappend open [$inst getName]
  }
}
if { [llength $open] > 0 } {
  error "[llength $open] scan flops are on no chain: [lrange $open 0 4]"
}

# The new buffers, latches and ties take their supplies like every other cell.
global_connect
