# RAM CAPTURE REGISTERS

# A RAM's read access leaves about 0.3 ns of the 6.25 ns cycle at the slow corner, so every register that
# takes a RAM output straight from its pin is moved beside that pin, just outside the RAM, before the
# detailed placer legalizes it.
proc place_capture_registers {} {
  set block [ord::get_db_block]
  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]
  set moved 0
  foreach ram [$block getInsts] {
    if { ![string match RM_IHPSG13_* [[$ram getMaster] getName]] } {
      continue
    }
    set outline [$ram getBBox]
    foreach iterm [$ram getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$iterm getIoType] ne "OUTPUT" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      if { !$found } {
        continue
      }
      if { $pin_y - [$outline yMin] < [$outline yMax] - $pin_y } {
        set y [expr { [$outline yMin] - 2 * $row_height }]
      } else {
        set y [expr { [$outline yMax] + $row_height }]
      }
      foreach sink [$net getITerms] {
        set register [$sink getInst]
        if { $register eq $ram || [[$sink getMTerm] getName] ne "D" || ![[$register getMaster] isSequential] } {
          continue
        }
        if { [$register isFixed] } {
          continue
        }
        set x [expr { $pin_x - [[$register getMaster] getWidth] / 2 }]
        $register setLocation $x $y
        $register setPlacementStatus PLACED
        incr moved
      }
    }
  }
  puts "Capture registers moved beside their RAM pins: $moved"
}

place_capture_registers
