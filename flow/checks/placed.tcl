foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_db $::env(ODB)

# A constraint that matches nothing only warns here, so the make recipe counts those warnings in this log.
puts "SDC START $::env(SDC)"
read_sdc $::env(SDC)
puts "SDC END $::env(SDC)"

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set faults {}

proc fault { text } {
  lappend ::faults $text
  puts "FAULT: $text"
}

proc um { value } {
  return [format %.3f [expr { $value / double($::dbu) }]]
}

# UNCONSTRAINED ENDPOINTS

# A scan data pin with no net waits for the chains to be stitched and is only counted.
set report $::env(OUT)/unconstrained_[file rootname [file tail $::env(SDC)]].rpt
check_setup -verbose -unconstrained_endpoints > $report
set unstitched 0
set unconstrained {}
set file [open $report]
set allowed [expr { [info exists ::env(ALLOW_UNCONSTRAINED)] ? $::env(ALLOW_UNCONSTRAINED) : {} }]
set left_alone 0
foreach line [split [read $file] "\n"] {
  set pin [string trim $line]
  if { $pin eq "" || [string match Warning:* $pin] } {
    continue
  }
  # the tool's own messages in the report are shown, not taken for endpoints
  if { [regexp {^\[(WARNING|INFO) [A-Z]+-[0-9]+\]} $pin] } {
    puts "NOTE report: [string range $pin 0 160]"
    continue
  }
  if { [llength [lmap pattern $allowed { expr { [string match $pattern $pin] ? 1 : [continue] } }]] > 0 } {
    incr left_alone
    continue
  }
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr { $slash - 1 }]]]
  set iterm [expr { $inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr { $slash + 1 }] end]] }]
  if { $iterm ne "NULL" && [$iterm getNet] eq "NULL" && [[$iterm getMTerm] getName] eq "SCD" } {
    incr unstitched
  } else {
    lappend unconstrained $pin
  }
}
close $file
puts "unconstrained endpoints: [llength $unconstrained], scan data pins without a net: $unstitched, left untimed by design: $left_alone"
if { [llength $unconstrained] > 0 } {
  fault "[llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4]"
}

# MACROS

set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
puts "macros: [llength $macros], manufacturing grid [um $grid] um"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if { ![$inst isPlaced] } {
    fault "macro $name is not placed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fault "macro $name ([um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]) lies outside the core"
  }
  if { $x % $grid != 0 || $y % $grid != 0 } {
    fault "macro $name at ([um $x], [um $y]) is off the manufacturing grid"
  }
  if { [lsearch -exact {R0 MX MY R180} [$inst getOrient]] < 0 } {
    fault "macro $name has orientation [$inst getOrient]"
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set a [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      fault "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# STANDARD CELLS

if { [catch { check_placement -verbose -report_file_name $::env(OUT)/placement.rpt } message] } {
  fault "illegal placement: $message"
}

# SUPPLIES

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      if { [incr open_supplies] <= 5 } {
        fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] has no net"
      }
    }
  }
}
puts "supply pins without a net: $open_supplies"
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net -error_file $::env(OUT)/grid_$net.rpt } message] } {
    fault "power grid $net: $message"
  }
}

if { [llength $faults] > 0 } {
  puts "PLACED CHECK FAIL: [llength $faults] faults"
  exit 1
}
puts "PLACED CHECK PASS"
