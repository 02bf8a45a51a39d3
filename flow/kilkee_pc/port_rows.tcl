# REGISTER PORT CELLS ON THEIR PINS' ROWS

# The register port crosses lane 0 on TopMetal2, where no net can change tracks. Each of its nets therefore
# gets its first cell in the east channel on the row of its pin: the wire over lane 0 then runs straight on
# the pin's track, and the nets change tracks in the channel before they cross lane 1. An output that is
# driven from the center gets a buffer there for the same reason. The clock is left to the tree builder.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set buffer [[ord::get_db] findMaster sg13g2_buf_4]

set lanes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend lanes [$inst getBBox]
  }
}
set lanes [lsort -integer -decreasing -index 0 [lmap box $lanes { list [$box xMin] [$box xMax] }]]
set channel_x0 [lindex $lanes 1 1]
set channel_x1 [lindex $lanes 0 0]

proc row_at { block x y } {
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { $x < [$box xMin] || $x >= [$box xMax] } {
      continue
    }
    set distance [expr { abs(([$box yMin] + [$box yMax]) / 2 - $y) }]
    if { $best eq "" || $distance < [lindex $best 0] } {
      set best [list $distance $row]
    }
  }
  return [lindex $best 1]
}

proc fixed_overlap { block self x0 y0 x1 y1 } {
  foreach inst [$block getInsts] {
    if { $inst eq $self || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} } {
      continue
    }
    set box [$inst getBBox]
    if { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } {
      return 1
    }
  }
  return 0
}

proc in_channel { inst x0 x1 } {
  lassign [$inst getLocation] x y
  return [expr { $x > $x0 && $x < $x1 }]
}

set moved 0
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set box [$bterm getBBox]
  if { [$net getSigType] ne "SIGNAL" || [$box xMax] < [$die xMax] || [$bterm getName] eq "clk_reg" } {
    continue
  }
  set cells {}
  foreach iterm [$net getITerms] {
    if { ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]] } {
      lappend cells $iterm
    }
  }
  # write data bits 31 to 24 are unread
  if { [llength $cells] == 0 && [$bterm getIoType] eq "INPUT" } {
    continue
  }
  if { [llength $cells] != 1 } {
    error "register port [$bterm getName] has [llength $cells] cells on its net"
  }
  set inst [[lindex $cells 0] getInst]

  if { ![in_channel $inst $channel_x0 $channel_x1] } {
    if { [$bterm getIoType] ne "OUTPUT" } {
      error "register port input [$bterm getName] has its first cell outside the east channel"
    }
    set hop [odb::dbInst_create $block $buffer "port_hop_[incr added]"]
    set inner [odb::dbNet_create $block "port_hop_net_$added"]
    [lindex $cells 0] disconnect
    [lindex $cells 0] connect $inner
    [$hop findITerm A] connect $inner
    [$hop findITerm X] connect $net
    set inst $hop
  }

  # Each of these cells drives a wire across a lane, which at the slow corner's extraction reached the
  # 300 fF limit of the smallest buffer
  if { [[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2} } {
    $inst swapMaster $buffer
  }

  # Fixed at one end of the row, so that legalizing moves the other cells and not this one
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set row [row_at $block [expr { ($channel_x0 + $channel_x1) / 2 }] $y]
  set row_box [$row getBBox]
  set width [[$inst getMaster] getWidth]
  set placed 0
  foreach x [list [$row_box xMin] [expr { [$row_box xMax] - $width }]] {
    if { [fixed_overlap $block $inst $x [$row_box yMin] [expr { $x + $width }] [$row_box yMax]] } {
      continue
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    set placed 1
    break
  }
  if { !$placed } {
    error "no free place in the channel on the row of [$bterm getName]"
  }
  incr moved
}
puts "Register port cells on their pins' rows in the east channel: $moved, of which $added new buffers"
