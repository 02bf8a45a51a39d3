# RAM CAPTURE REGISTERS

# A RAM's read access leaves about 0.1 to 0.2 ns of the 6.25 ns cycle at the slow corner, so every register
# that takes a RAM output straight from its pin is moved beside that pin, just outside the RAM, before the
# detailed placer legalizes it, with any buffer that the placement's repair put between them. Other loads
# are counted and left where they are.
proc place_capture_registers {} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set total 0
  foreach ram [$block getInsts] {
    if { ![string match RM_IHPSG13_* [[$ram getMaster] getName]] } {
      continue
    }
    set outline [$ram getBBox]
    set moved 0
    set behind 0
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
      # Loads straight on the pin, and those behind one buffer that the placement's repair put there
      set loads {}
      foreach sink [$net getITerms] {
        set load [$sink getInst]
        if { $load eq $ram || [$load isFixed] } {
          continue
        }
        if { [string match sg13g2_buf_* [[$load getMaster] getName]] } {
          lappend loads $load
          foreach output [$load getITerms] {
            if { [$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" } {
              foreach behind_sink [[$output getNet] getITerms] {
                if { [$behind_sink getInst] ne $load && [[$behind_sink getMTerm] getName] eq "D" \
                  && [[[$behind_sink getInst] getMaster] isSequential] } {
                  lappend loads [$behind_sink getInst]
                }
              }
            }
          }
        } elseif { [[$sink getMTerm] getName] eq "D" && [[$load getMaster] isSequential] } {
          lappend loads $load
        } else {
          incr behind
        }
      }
      foreach load $loads {
        $load setLocation [expr { $pin_x - [[$load getMaster] getWidth] / 2 }] $y
        $load setPlacementStatus PLACED
        if { [[$load getMaster] isSequential] } {
          incr moved
        }
      }
    }
    puts "Capture registers of [$ram getName]: $moved moved beside their pins, $behind other loads left"
    incr total $moved
  }
  puts "Capture registers moved beside their RAM pins: $total"
}

place_capture_registers
