# RAM CLOCKS

# The tree builder reaches a RAM's clock pin 0.1 to 0.2 ns after the registers that capture its read data,
# which the 6.25 ns cycle cannot spare. A RAM pin that stands more than 50 ps late is moved to the net that
# feeds its leaf buffer, one stage earlier, where that net drives fewer than the kit's 8 loads. Earlier RAM
# clocks only loosen hold at the RAM's inputs; their setup has nanoseconds to spare. A pin that climbs further
# loads a busier net and makes its other sinks late, so it climbs one stage.
proc ram_clock_lateness { ram clocks } {
  sta::redirect_string_begin
  report_checks -from $clocks -path_delay max -group_path_count 1000 -endpoint_path_count 1 -digits 3
  set text [sta::redirect_string_end]
  set launch ""
  set captures {}
  set seen 0
  foreach line [split $text "\n"] {
    if { [regexp {^Startpoint:} $line] } {
      set seen 0
    } elseif { [regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay} $line -> delay] } {
      if { !$seen } {
        set launch $delay
        set seen 1
      } else {
        lappend captures $delay
      }
    }
  }
  if { [llength $captures] == 0 } {
    return ""
  }
  return [expr { $launch - [tcl::mathop::+ {*}$captures] / double([llength $captures]) }]
}

proc move_ram_clocks {} {
  set block [ord::get_db_block]
  foreach ram [$block getInsts] {
    if { ![string match RM_IHPSG13_* [[$ram getMaster] getName]] } {
      continue
    }
    set name [$ram getName]
    foreach iterm [$ram getITerms] {
      if { ![string match *_CLK [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } {
        continue
      }
      set pin "$name/[[$iterm getMTerm] getName]"
      for { set stage 0 } { $stage <= $::ram_clock_stages } { incr stage } {
        set late [ram_clock_lateness $ram [get_pins $pin]]
        set leaf [$iterm getNet]
        if { $late eq "" } {
          puts "RAM clock $pin: no read path, left on [$leaf getName]"
          break
        }
        if { $late <= 0.05 || $stage == $::ram_clock_stages } {
          puts [format "RAM clock %s: %.3f ns later than its registers, left on %s" $pin $late [$leaf getName]]
          break
        }
        set driver [$leaf getFirstOutput]
        set parent ""
        if { $driver ne "NULL" } {
          foreach input [[$driver getInst] getITerms] {
            if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
              set parent [$input getNet]
            }
          }
        }
        if { $parent eq "" } {
          puts [format "RAM clock %s: %.3f ns late, %s has no driver to climb past" $pin $late [$leaf getName]]
          break
        }
        set loads 0
        foreach load [$parent getITerms] {
          if { [$load isInputSignal] } {
            incr loads
          }
        }
        if { $loads >= 8 } {
          puts [format "RAM clock %s: %.3f ns late, %s already drives %d loads, left on %s" $pin $late \
            [$parent getName] $loads [$leaf getName]]
          break
        }
        $iterm disconnect
        $iterm connect $parent
        estimate_parasitics -placement
        puts [format "RAM clock %s: %.3f ns later than its registers, moved from %s to %s" $pin $late \
          [$leaf getName] [$parent getName]]
      }
    }
  }
}

set ::ram_clock_stages 1
set ::clock_tree_built 1
read_sdc $::env(RAM_CLOCKS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
move_ram_clocks
