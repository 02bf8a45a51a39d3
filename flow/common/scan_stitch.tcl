set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SETTINGS

set chain_count 2
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set buffer_master [$db findMaster sg13g2_buf_2]
# Five rows a band: each band is walked along x, every other one backwards.
set band [expr { 5 * 3.78 * $dbu }]

proc scan_location { inst } {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

proc scan_q_net { inst } {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "scan_q_[$inst getId]"]
    $q connect $net
  }
  return $net
}

proc scan_place_near { inst other } {
  lassign [$other getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# FLOPS BY CLOCK BRANCH

# Before the tree a flop's clock net names its branch: the root net, or a clock gate's output.
set branches {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0 } {
    dict lappend branches [[[$inst findITerm CLK] getNet] getName] $inst
  }
}
set root_net [[$block findBTerm clk] getNet]
set root [$root_net getName]
if { ![dict exists $branches $root] } {
  error "no scan flop hangs on the root clock net $root"
}
dict for {net flops} $branches {
  puts "Scan branch $net: [llength $flops] flops"
}

# ORDER BY LOCATION

proc scan_serpentine { flops band } {
  set keyed {}
  foreach inst $flops {
    lassign [scan_location $inst] x y
    set row [expr { int($y / $band) }]
    set along [expr { $row % 2 ? -$x : $x }]
    lappend keyed [list $row $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# The root branch first, then each gated branch, so that a chain changes branch at most once a gate.
set order [scan_serpentine [dict get $branches $root] $band]
dict for {net flops} $branches {
  if { $net ne $root } {
    lappend order {*}[scan_serpentine $flops $band]
  }
}

# A synchronizer's second stage follows its first, so that no chain ends on a first stage.
set followers {}
foreach inst $order {
  set d [[$inst findITerm D] getNet]
  if { [string match *synchronizer* [$inst getName]] && $d ne "NULL" } {
    set driver [scan_driver $d]
    if { $driver ne "NULL" && [string match *synchronizer* [[$driver getInst] getName]] && \
         [lsearch -exact $scan_masters [[[$driver getInst] getMaster] getName]] >= 0 } {
      dict set followers [[$driver getInst] getName] $inst
    }
  }
}
set paired {}
set followed [dict values $followers]
foreach inst $order {
  if { [lsearch -exact $followed $inst] >= 0 } {
    continue
  }
  lappend paired $inst
  if { [dict exists $followers [$inst getName]] } {
    lappend paired [dict get $followers [$inst getName]]
  }
}
set order $paired

# SPLIT

set total [llength $order]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr { ($chain + 1) * $total / $chain_count - 1 }]
  if { $chain < $chain_count - 1 && [dict exists $followers [[lindex $order $end] getName]] } {
    incr end
  }
  lappend chains [lrange $order $start $end]
  set start [expr { $end + 1 }]
}

# SCAN INPUTS

# Each scan input gets a buffer at its pin; buffer_ports left it out, as the pin had no load yet.
proc scan_input_net { name buffer_master } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "${name}_pin"]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] } {
      return [[[$iterm getInst] findITerm X] getNet]
    }
  }
  set index [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block $buffer_master "scan_input_buffer_$index"]
  set out [odb::dbNet_create $block "scan_input_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  set box [$bterm getBBox]
  $buffer setLocation [expr { [$box xMin] - 20 * [$block getDbUnitsPerMicron] }] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $out
}

# SCAN OUTPUTS

# The RTL ties each scan output low through a buffer: that buffer's input takes the chain instead.
proc scan_output_buffer { name } {
  set block [ord::get_db_block]
  set net [[$block findBTerm $name] getNet]
  while { 1 } {
    set driver [scan_driver $net]
    if { $driver eq "NULL" } {
      error "scan output $name has no driver"
    }
    set inst [$driver getInst]
    set in [$inst findITerm A]
    if { $in eq "NULL" } {
      error "scan output $name is driven by [$inst getName], not by a buffer"
    }
    set source [scan_driver [$in getNet]]
    if { $source eq "NULL" || ![string match sg13g2_buf_* [[[$source getInst] getMaster] getName]] } {
      return $in
    }
    set net [$in getNet]
  }
}

# STITCH

set lockups 0
set ties {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  set previous NULL
  set net [scan_input_net "scan_in\[$chain\]" $buffer_master]
  set chain_lockups 0
  set length 0.0
  foreach inst $flops {
    if { $previous ne "NULL" } {
      set net [scan_q_net $previous]
      set launch [[$previous findITerm CLK] getNet]
      set capture [[$inst findITerm CLK] getNet]
      lassign [scan_location $previous] x0 y0
      lassign [scan_location $inst] x1 y1
      set length [expr { $length + (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu) }]
      # A lockup latch, open while the launching branch's clock is low, holds the bit for a later capture.
      if { $launch ne $capture } {
        set name "scan_lockup_${chain}_$chain_lockups"
        set latch [odb::dbInst_create $block $lockup_master $name]
        set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
        set high [odb::dbNet_create $block "${name}_reset_b"]
        set held [odb::dbNet_create $block "${name}_q"]
        [$tie findITerm L_HI] connect $high
        [$latch findITerm RESET_B] connect $high
        [$latch findITerm D] connect $net
        [$latch findITerm GATE_N] connect $launch
        [$latch findITerm Q] connect $held
        scan_place_near $latch $previous
        scan_place_near $tie $previous
        puts "Scan lockup $name: [$previous getName] ([$launch getName]) to [$inst getName] ([$capture getName])"
        set net $held
        incr chain_lockups
      }
    }
    [$inst findITerm SCD] connect $net
    set previous $inst
  }
  set tail [scan_output_buffer "scan_out\[$chain\]"]
  set tied [$tail getNet]
  $tail disconnect
  $tail connect [scan_q_net $previous]
  lappend ties $tied
  incr lockups $chain_lockups
  puts [format "Scan chain %d: %d flops, %d lockup latches, %.0f um between flops, from %s to %s" \
    $chain [llength $flops] $chain_lockups $length [[lindex $flops 0] getName] [$previous getName]]
}

# The tie cells that held the scan outputs low go once nothing reads them.
foreach net [lsort -unique $ties] {
  if { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# CHECK

foreach chain $chains {
  if { [dict exists $followers [[lindex $chain end] getName]] } {
    error "scan chain ends on a synchronizer's first stage: [[lindex $chain end] getName]"
  }
}
set open {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0 && [[$inst findITerm SCD] getNet] eq "NULL" } {
    lappend open [$inst getName]
  }
}
if { [llength $open] > 0 } {
  error "[llength $open] scan flops have an open scan input: [lrange $open 0 9]"
}
puts "Scan stitch: $total flops in $chain_count chains, $lockups lockup latches"

# The new buffers, latches and ties take their supplies like every other cell.
global_connect
