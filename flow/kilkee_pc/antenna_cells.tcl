# LANE DIODES

# The lane's abstract has no antenna values, so the top's wires into and out of it are guarded here: a diode
# beside each lane input on the outside of its edge, and one beside each gate that a lane output drives.
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set ::diode [[ord::get_db] findMaster sg13g2_antennanp]
set ::diodes 0

proc add_diode { net x y } {
  set inst [odb::dbInst_create $::block $::diode "lane_diode_[incr ::diodes]"]
  # the clock taps are kept from repairs, not from their diodes
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $kept
  $inst setLocation [expr { $x - $x % 480 }] $y
  $inst setPlacementStatus PLACED
}

set lanes {}
foreach inst [$::block getInsts] {
  if { [[$inst getMaster] isBlock] && [$inst findITerm clk] ne "NULL" } {
    lappend lanes $inst
  }
}

set driven 0
foreach lane $lanes {
  set box [$lane getBBox]
  set lane_middle [expr { ([$box xMin] + [$box xMax]) / 2 }]
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set pin [$iterm getBBox]
    if { [$iterm isInputSignal] } {
      # rows stop 10.08 um from a lane
      set outward [expr { [$pin xMin] > $lane_middle ? 11 * $::dbu : -13 * $::dbu }]
      add_diode $net [expr { [$pin xMin] + $outward }] [$pin yMin]
    } elseif { [$iterm isOutputSignal] } {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if { [$load isInputSignal] && ![[$gate getMaster] isBlock] } {
          set location [$gate getLocation]
          add_diode $net [lindex $location 0] [lindex $location 1]
          incr driven
        }
      }
    }
  }
}
puts "Lane diodes: $::diodes, of which $driven beside gates that lanes drive"

global_connect
detailed_placement
check_placement -verbose
