# Slew of the ECO's long net (NET, driven by DRIVER) beside the routed top's longest signal nets, at one corner
# a session. With SPEF it reads the sign-off's extracted parasitics, as the sign-off's timing does; without, it
# extracts its own. Limits are those that timing applies at each pin (the Liberty's; the SDC sets none).
foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if { $::env(SPEF) ne "" && [file exists $::env(SPEF)] } {
  read_spef $::env(SPEF)
  set parasitics "sign-off's $::env(SPEF)"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules -for_timing
  set parasitics "extracted in this session"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "corner $::env(CORNER), parasitics $parasitics"
report_parasitic_annotation

# Routed length of a net in um, from its wire's segments.
proc routed_length { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return 0
  }
  return [expr { [$wire getLength] / double($::dbu) }]
}

# Slew (the worse of rise and fall, late), limit and slack in ns of each pin of a net, as timing checks them.
proc net_slews { net_name } {
  with_output_to_variable text { report_check_types -max_slew -net $net_name -max_count 1000 -digits 4 }
  set found {}
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)} $line -> pin limit slew slack] } {
      dict set found [string map {\\ {}} $pin] [list $slew $limit $slack]
    }
  }
  return $found
}

proc pin_slew { name } {
  set net [[get_pins $name] net]
  set slews [net_slews [get_full_name $net]]
  set key [string map {\\ {}} $name]
  if { ![dict exists $slews $key] } {
    error "no slew check at $name"
  }
  return [dict get $slews $key]
}

# Driver and loads of a net, each with its cell, slew and limit.
proc net_pins { net } {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set master [[[$iterm getInst] getMaster] getName]
    if { [$iterm isOutputSignal] } {
      set driver [list $name $master]
    } elseif { [$iterm isInputSignal] } {
      lappend loads [list $name $master]
    }
  }
  return [list $driver $loads]
}

proc show_net { label net } {
  lassign [net_pins $net] driver loads
  if { $driver eq "" } {
    return
  }
  set slews [net_slews [$net getName]]
  lassign [dict get $slews [string map {\\ {}} [lindex $driver 0]]] slew limit slack
  set worst_load ""
  set worst [list 0 0 0]
  foreach load $loads {
    set key [string map {\\ {}} [lindex $load 0]]
    if { ![dict exists $slews $key] } {
      continue
    }
    set this [dict get $slews $key]
    if { $worst_load eq "" || [lindex $this 0] > [lindex $worst 0] } {
      set worst_load $load
      set worst $this
    }
  }
  puts [format "%-6s %-44s %7.1f um  %-20s %2d loads  driver %.4f ns  worst load %.4f ns  limit %.4f ns  slack %.4f ns  (%s)" \
    $label [$net getName] [routed_length $net] [lindex $driver 1] [llength $loads] $slew [lindex $worst 0] \
    [lindex $worst 1] [expr { min($slack, [lindex $worst 2]) }] [lindex $worst_load 0]]
  return [list [$net getName] [expr { max($slew, [lindex $worst 0]) }] [lindex $driver 1]]
}

# THE ECO'S NET

set net [$block findNet $::env(NET)]
if { $net eq "NULL" } {
  error "no net $::env(NET)"
}
lassign [net_pins $net] driver loads
puts [format "net %s: %.1f um routed, driver %s (%s)" [$net getName] [routed_length $net] [lindex $driver 0] [lindex $driver 1]]
report_net -digits 4 [$net getName]
# a net that a port drives has no driving pin to report
foreach item [concat [expr { $driver eq "" ? {} : [list $driver] }] $loads] {
  lassign [pin_slew [lindex $item 0]] slew limit slack
  puts [format "pin %-44s %-20s slew %.4f ns  limit %.4f ns  slack %.4f ns" [lindex $item 0] [lindex $item 1] $slew $limit $slack]
}
foreach pin $::env(ALSO) {
  lassign [pin_slew $pin] slew limit slack
  puts [format "pin %-44s %-20s slew %.4f ns  limit %.4f ns  slack %.4f ns" $pin \
    [[[sta::sta_to_db_inst [[get_pins $pin] instance]] getMaster] getName] $slew $limit $slack]
}

# LONG SIGNAL NETS

# Signal nets of the top (no supply, no clock net), longest first: the ten longest, and every one within a
# fifth of the ECO's net's length, with a summary of that band's worst slews.
proc is_clock_net { net } {
  lassign [net_pins $net] driver
  return [expr { $driver ne "" && [llength [get_property [get_pins [lindex $driver 0]] clocks]] > 0 }]
}

set length [routed_length $net]
set nets {}
foreach other [$block getNets] {
  if { [$other getSigType] ne "SIGNAL" || [$other isSpecial] } {
    continue
  }
  lappend nets [list [routed_length $other] $other]
}
set nets [lsort -real -decreasing -index 0 $nets]
set rank 0
set band {}
foreach item $nets {
  lassign $item other_length other
  if { $other_length < 0.8 * $length } {
    break
  }
  if { [is_clock_net $other] || $other eq $net } {
    continue
  }
  incr rank
  if { $rank <= $::env(LONGEST) } {
    set line [show_net "top$rank" $other]
  } elseif { $other_length <= 1.2 * $length } {
    set line [show_net "near" $other]
  } else {
    set line [show_net "long" $other]
  }
  if { $other_length <= 1.2 * $length && $line ne "" } {
    lappend band $line
  }
}
set own [lindex [pin_slew [lindex [lindex [net_pins $net] 1] 0 0]] 0]
if { [llength $band] > 0 } {
  set band [lsort -real -decreasing -index 1 $band]
  set count [llength $band]
  set weak [lsearch -all -inline -regexp -index 2 $band {_1$}]
  puts [format "band %.0f to %.0f um: %d other signal nets, worst slew a net: median %.4f ns, highest %.4f ns (%s, %s);\
    %d driven by a size 1 cell, their highest %.4f ns" [expr { 0.8 * $length }] [expr { 1.2 * $length }] $count \
    [lindex $band [expr { $count / 2 }] 1] {*}[lrange [lindex $band 0] 1 2] [lindex $band 0 0] [llength $weak] \
    [expr { [llength $weak] ? [lindex $weak 0 1] : 0 }]]
  set above 0
  foreach item $band {
    if { [lindex $item 1] > $own } {
      incr above
    }
  }
  puts [format "band: %d of %d nets have a worse slew than %s (%.4f ns)" $above $count [$net getName] $own]
  foreach item [lrange $band 0 4] {
    puts [format "band worst: %-40s %.4f ns  %s" {*}$item]
  }
}
report_check_types -max_slew -digits 4

# WHAT IF

# A stronger driver for the net, on the same wire and parasitics (WHATIF: instance and cell); nothing is written.
if { [info exists ::env(WHATIF)] && $::env(WHATIF) ne "" } {
  lassign $::env(WHATIF) instance cell
  replace_cell [get_cells $instance] $cell
  foreach item [concat [list $driver] $loads] {
    lassign [pin_slew [lindex $item 0]] slew limit slack
    puts [format "what if %s is %s: pin %-40s slew %.4f ns  limit %.4f ns  slack %.4f ns" $instance $cell [lindex $item 0] \
      $slew $limit $slack]
  }
}
