read_db $::env(ODB)
set block [ord::get_db_block]
set faults 0

proc fault { text } {
  incr ::faults
  puts "FAULT: $text"
}

# Loads of a net, through buffers and inverters that the repairs put on it.
proc sinks { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] } {
      set out [[$inst findITerm X] getNet]
      if { $out ne "NULL" } {
        lappend found {*}[sinks $out]
      }
    } else {
      lappend found [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      lappend found [list port $bterm]
    }
  }
  return $found
}

# The branch of the tree that clocks a cell: the net where its clock path, traced back through the tree's
# buffers and inverters, leaves another kind of cell or a port.
proc branch { inst } {
  foreach pin {CLK GATE_N} {
    set iterm [$inst findITerm $pin]
    if { $iterm ne "NULL" } {
      set net [$iterm getNet]
      break
    }
  }
  while { 1 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]] } {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# CHAINS

# Each chain is followed from its scan input through the scan data pins and lockup latches to its output.
foreach index {0 1} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set lockups 0
  set last ""
  while { 1 } {
    set next {}
    foreach sink [sinks $net] {
      lassign $sink kind term
      if { $kind eq "port" ? [string match scan_out* [$term getName]] : [[$term getMTerm] getName] eq "SCD" || [string match *lockup* [[$term getInst] getName]] } {
        lappend next $sink
      }
    }
    if { [llength $next] != 1 } {
      fault "chain $index forks or stops after $length flops at net [$net getName]: [llength $next] scan loads"
      break
    }
    lassign [lindex $next 0] kind sink
    if { $kind eq "port" } {
      if { [$sink getName] ne "scan_out\[$index\]" } {
        fault "chain $index ends on [$sink getName]"
      }
      break
    }
    set inst [$sink getInst]
    if { [string match *lockup* [$inst getName]] } {
      incr lockups
      set tie [lmap iterm [[[$inst findITerm RESET_B] getNet] getITerms] {
        expr { [$iterm isOutputSignal] ? [[[$iterm getInst] getMaster] getName] : [continue] }
      }]
      if { [[$inst findITerm GATE_N] getNet] eq "NULL" || $tie ne "sg13g2_tiehi" } {
        fault "lockup latch [$inst getName] is not clocked or its reset is not tied high"
      }
    } else {
      if { $last ne "" && [string match *lockup* [$last getName]] == 0 && [branch $last] ne [branch $inst] } {
        fault "chain $index passes from [branch $last] to [branch $inst] without a lockup latch at [$inst getName]"
      }
      incr length
    }
    set last $inst
    set net [[$inst findITerm Q] getNet]
  }
  puts "chain $index: $length flops, $lockups lockup latches, last [$last getName] on [branch $last]"
  if { [string match *first_stage* [$last getName]] } {
    fault "chain $index ends on a synchronizer's first stage"
  }
}

# SCAN ENABLE

proc fanout_tree { net } {
  set most [llength [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? 1 : [continue] } }]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      set most [expr { max($most, [fanout_tree [[$inst findITerm X] getNet]]) }]
    }
  }
  return $most
}
set widest [fanout_tree [[$block findBTerm scan_en] getNet]]
puts "scan_en: largest fanout of a net in its tree $widest"
if { $widest > 8 } {
  fault "scan_en has a net with $widest loads"
}
if { $faults > 0 } {
  error "$faults faults in the scan chains"
}
