# SPARE CELLS

# Groups of spare cells stand beside the units that late fixes touch most and on a grid through the band
# (Kilkee-PC floorplan, Compact outline, Spare cells). Every input is tied low. The flip-flops take the core
# clock, the core reset's tree and scan enable from the start, so that the tree, the reset tree and the chains hold them, and
# a metal fix never changes any of the three. The gates are kept from repair by dont_touch; the flip-flops
# are not, since the tree builder stops on a dont_touch sink.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set group_cells {
  flop_0 sg13g2_sdfrbpq_1
  flop_1 sg13g2_sdfrbpq_1
  nand_0 sg13g2_nand2_1
  nand_1 sg13g2_nand2_1
  nor_0 sg13g2_nor2_1
  nor_1 sg13g2_nor2_1
  inv_0 sg13g2_inv_1
  inv_1 sg13g2_inv_1
  and sg13g2_and2_1
  or sg13g2_or2_1
  and_or sg13g2_a21oi_1
  or_and sg13g2_o21ai_1
  mux_0 sg13g2_mux2_1
  mux_1 sg13g2_mux2_1
  buf sg13g2_buf_2
  high sg13g2_tiehi
}
# Liberty allows a fanout of 8, so the tied inputs share four tie cells.
set ties_per_group 4
set ties_fanout 8

# REFERENCES

# The core's dwell register gives the clock, reset and scan enable nets.
set reference [$block findInst {u_dwell_control.overrun$_DFF_PN0_}]
if { $reference eq "NULL" } {
  error "no reference register for the spare flip-flops"
}
set clock_net [[$reference findITerm CLK] getNet]
set reset_net [[$reference findITerm RESET_B] getNet]
set enable_net [[$reference findITerm SCE] getNet]
foreach net [list $clock_net $reset_net $enable_net] {
  if { $net eq "NULL" } {
    error "the reference register has an open clock, reset or scan enable"
  }
}

# PLACES

# Band and RAM outlines, from the lanes and the macros themselves
set lanes {}
set rams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [$inst findITerm clk] ne "NULL" } {
    lappend lanes [$inst getBBox]
  } elseif { [$master getType] eq "BLOCK" } {
    lappend rams [$inst getBBox]
  }
}
set band_y0 [$core yMin]
set band_y1 [$core yMax]
foreach box $lanes {
  if { [$box yMin] <= [$core yMin] } {
    set band_y0 [expr { max($band_y0, [$box yMax]) }]
  } else {
    set band_y1 [expr { min($band_y1, [$box yMin]) }]
  }
}

proc in_ram { x y rams halo } {
  foreach box $rams {
    if { $x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo } {
      return 1
    }
  }
  return 0
}

# Grid: the band's logic between the RAM columns, and the logic beside the RAMs in each column
set places {}
set ram_x0 [tcl::mathfunc::max {*}[lmap box $rams { expr { [$box xMax] < ([$core xMin] + [$core xMax]) / 2 ? [$box xMax] : [continue] } }]]
set ram_x1 [tcl::mathfunc::min {*}[lmap box $rams { expr { [$box xMin] > ([$core xMin] + [$core xMax]) / 2 ? [$box xMin] : [continue] } }]]
set columns 5
set rows 2
for { set column 0 } { $column < $columns } { incr column } {
  for { set row 0 } { $row < $rows } { incr row } {
    lappend places [list grid \
      [expr { round($ram_x0 + ($ram_x1 - $ram_x0) * ($column + 0.5) / $columns) }] \
      [expr { round($band_y0 + ($band_y1 - $band_y0) * ($row + 0.5) / $rows) }]]
  }
}
# Beside the RAMs: each stretch of free rows at least 40 um tall takes two groups across its middle, and a
# stretch over 200 um tall two rows of two.
set step [expr { round(3.78 * $dbu) }]
foreach {x0 x1} [list [$core xMin] $ram_x0 $ram_x1 [$core xMax]] {
  set free {}
  for { set y [expr { $band_y0 + $step }] } { $y < $band_y1 } { incr y $step } {
    if { ![in_ram [expr { ($x0 + $x1) / 2 }] $y $rams [expr { round(10.0 * $dbu) }]] } {
      lappend free $y
    }
  }
  set runs {}
  set start ""
  set previous ""
  foreach y [concat $free [list ""]] {
    if { $start ne "" && ($y eq "" || $y - $previous > $step) } {
      if { $previous - $start >= 40 * $dbu } {
        lappend runs [list $start $previous]
      }
      set start ""
    }
    if { $y ne "" && $start eq "" } {
      set start $y
    }
    set previous $y
  }
  foreach run $runs {
    lassign $run y0 y1
    if { $y1 - $y0 > 200 * $dbu } {
      foreach share_y {0.25 0.75} {
        foreach share_x {0.25 0.75} {
          lappend places [list grid [expr { round($x0 + ($x1 - $x0) * $share_x) }] [expr { round($y0 + ($y1 - $y0) * $share_y) }]]
        }
      }
    } else {
      foreach share_x {0.25 0.75} {
        lappend places [list grid [expr { round($x0 + ($x1 - $x0) * $share_x) }] [expr { ($y0 + $y1) / 2 }]]
      }
    }
  }
}
# Beside the units that late fixes touch most, at the centre of their cells as placed
foreach unit {u_register_port u_dwell_control u_result_merge u_broadcast u_window_reader} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    if { [string match $unit.* [$inst getName]] && ![[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      incr sum_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      incr sum_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      incr count
    }
  }
  if { $count == 0 } {
    error "no cells of $unit to stand the spares beside"
  }
  lappend places [list [string range $unit 2 end] [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
}

# CELLS

proc spare_net { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

set groups 0
set cells 0
set gates {}
set placed {}
foreach place $places {
  lassign $place kind x y
  if { [in_ram $x $y $rams 0] } {
    error [format "spare group at (%.2f, %.2f) um stands on a RAM" [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
  }
  set prefix [format "spare_%02d_%s" $groups $kind]
  incr groups

  # tie cells, each for up to eight inputs
  set ties {}
  for { set index 0 } { $index < $ties_per_group } { incr index } {
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] "${prefix}_low_$index"]
    set net [spare_net "${prefix}_tie_$index"]
    [$tie findITerm L_LO] connect $net
    lappend ties $tie
  }
  set inputs {}
  foreach {name master_name} $group_cells {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master "${prefix}_$name"]
    if { [string match *sdfrbpq* $master_name] } {
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm RESET_B] connect $reset_net
      [$inst findITerm SCE] connect $enable_net
      lappend inputs [$inst findITerm D]
    } else {
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          lappend inputs $iterm
        }
      }
      lappend gates [$inst getName]
    }
    lappend placed $inst
  }
  if { [llength $inputs] > $ties_per_group * $ties_fanout } {
    error "$prefix has [llength $inputs] inputs to tie, more than its tie cells may drive"
  }
  foreach iterm $inputs index [lsearch -all $inputs *] {
    $iterm connect [[[lindex $ties [expr { $index / $ties_fanout }]] findITerm L_LO] getNet]
  }
  foreach tie $ties {
    lappend gates [$tie getName]
  }

  # the group stands in rows of 60 um at its place; detailed placement legalizes it
  set row_y [expr { $y - ($y - [$core yMin]) % $step }]
  set left [expr { $x - 30 * $dbu }]
  set at $left
  foreach inst [concat $ties $placed] {
    set width [[$inst getMaster] getWidth]
    if { $at + $width > $left + 60 * $dbu } {
      set at $left
      incr row_y $step
    }
    $inst setLocation [expr { $at - ($at - [$core xMin]) % 480 }] $row_y
    $inst setPlacementStatus PLACED
    incr at $width
    incr cells
  }
  set placed {}
}
set_dont_touch [get_cells $gates]
puts "Spare cells: $groups groups, $cells cells, [llength $gates] of them kept by dont_touch"
