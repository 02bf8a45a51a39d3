# Clock arrival of a rise at a pin, midway between early and late, in ns.
proc rise_arrival { pin scene } {
  with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
  foreach line [split $text "\n"] {
    if { [regexp {^\((\S+) \^\) r ([-0-9.e]+):([-0-9.e]+)} $line -> clock early late] } {
      return [expr { ($early + $late) / 2.0 }]
    }
  }
  error "no clock reaches $pin in $scene"
}

# The lanes' clock pins: the hardened blocks' pins named clk.
proc lane_clock_pins {} {
  return [get_pins -of_objects [get_cells * -filter "is_macro == 1"] -filter "name == clk"]
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# Value of a clock pin's rising clock tree path in a lane view, at the given input slew.
proc clock_tree_path { library text kind slew } {
  set pattern "timing_type : $kind;\\s*cell_rise\\((\\w+)\\) \\x7b\\s*values\\(\"(\[^\"\]+)\"\\)"
  if { ![regexp $pattern $text -> template values] } {
    error "the lane's view gives no $kind"
  }
  set values [split $values ,]
  if { $template eq "scalar" } {
    return [lindex $values 0]
  }
  set pattern "lu_table_template\\($template\\) \\x7b\[^\\x7d\]*index_1\\(\"(\[^\"\]+)\"\\)"
  if { ![regexp $pattern $library -> index] } {
    error "the lane's view has no template $template"
  }
  set index [split $index ,]
  for { set i 1 } { $i < [llength $index] - 1 && [lindex $index $i] < $slew } { incr i } {}
  lassign [lrange $index $i-1 $i] x0 x1
  lassign [lrange $values $i-1 $i] y0 y1
  return [expr { $y0 + ($y1 - $y0) * (min(max($slew, $x0), $x1) - $x0) / ($x1 - $x0) }]
}

# The lane's views time its registers from its clock pin; their clock tree path is the insertion inside it,
# midway between early and late, at the slew that the tap gives.
proc lane_insertion { corner slew } {
  set file [open $::env(LANE_ABSTRACT)/kilkee_lane_$corner.lib]
  set text [read $file]
  close $file
  set pin [string range $text [string first {pin("clk")} $text] end]
  set early [clock_tree_path $text $pin min_clock_tree_path $slew]
  set late [clock_tree_path $text $pin max_clock_tree_path $slew]
  return [expr { ($early + $late) / 2.0 }]
}

proc rise_slew { pin scene } {
  with_output_to_variable text { report_slews -scene $scene -digits 4 $pin }
  if { ![regexp {\^ [-0-9.e]+:([-0-9.e]+)} $text -> slew] } {
    error "no slew at $pin in $scene"
  }
  return $slew
}

proc scene_of { corner } {
  set scenes [sta::scenes]
  if { [llength $scenes] == 1 } {
    return [[lindex $scenes 0] name]
  }
  foreach scene $scenes {
    if { [string match *$corner* [$scene name]] } {
      return [$scene name]
    }
  }
  return $corner
}

# The top's own registers on the clock that the root carries; RAMs and lanes are macros and left out.
proc top_registers {} {
  set port [[lindex [[[[sta::sta_to_db_inst [get_cells clk_root]] findITerm A] getNet] getBTerms] 0] getName]
  foreach clock [all_clocks] {
    if { [lsearch -exact [lmap source [get_property $clock sources] { get_full_name $source }] $port] >= 0 } {
      return [lmap pin [all_registers -clock $clock -clock_pins] {
        expr { [get_property [$pin instance] is_macro] ? [continue] : $pin }
      }]
    }
  }
  error "no clock is defined on $port"
}
