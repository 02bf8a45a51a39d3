set corners {slow typ fast}
set lane_views $::env(LANE_VIEWS)
set top_views $::env(TOP_VIEWS)
set failures 0

proc fail { message } {
  puts "FAIL $message"
  incr ::failures
}

proc compare_pins { what lef_pins other_pins } {
  foreach name $lef_pins {
    if { $name ni $other_pins } {
      fail "$what lacks $name, a pin of the LEF"
    }
  }
  foreach name $other_pins {
    if { $name ni $lef_pins } {
      fail "$what has $name, which the LEF lacks"
    }
  }
}

# LIBRARIES

# Each corner's libraries are listed by name, so that every cell can be looked for at every corner.
define_corners {*}$corners
set libraries {}
foreach corner $corners {
  set before [lmap library [get_libs -quiet *] { get_name $library }]
  foreach liberty [concat $::env(KIT_LIBERTY_$corner) $lane_views/kilkee_lane_$corner.lib $top_views/kilkee_pc_$corner.lib] {
    if { [catch { read_liberty -corner $corner $liberty } message] } {
      fail "read $liberty: $message"
    }
  }
  foreach library [get_libs -quiet *] {
    if { [get_name $library] ni $before } {
      dict lappend libraries $corner [get_name $library]
    }
  }
}

foreach lef [concat $::env(KIT_LEFS) $lane_views/kilkee_lane.lef $top_views/kilkee_pc.lef] {
  if { [catch { read_lef $lef } message] } {
    fail "read $lef: $message"
  }
}

# BLOCK ABSTRACTS

# A parent may run no wire across a block, so every routing layer from Metal1 up to the highest that the
# block uses must be blocked over its whole area.
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] eq "ROUTING" } {
    lappend routing_layers [$layer getName]
  }
}

set block_pins {}
foreach design {kilkee_lane kilkee_pc} {
  set master [[ord::get_db] findMaster $design]
  if { $master eq "NULL" } {
    fail "$design has no LEF macro"
    continue
  }
  set signals {}
  set supplies {}
  set used {}
  foreach term [$master getMTerms] {
    if { [$term getSigType] in {POWER GROUND} } {
      lappend supplies [$term getSigType]
    } else {
      lappend signals [$term getName]
    }
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        lappend used [lsearch -exact $routing_layers [[$box getTechLayer] getName]]
      }
    }
  }
  if { "POWER" ni $supplies || "GROUND" ni $supplies } {
    fail "$design LEF has no power or no ground pin"
  }

  set blocked {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if { [$box xMin] > 0 || [$box yMin] > 0 || [$box xMax] < [$master getWidth] || [$box yMax] < [$master getHeight] } {
      fail "$design blockage on $layer leaves part of the block open"
    }
    lappend blocked $layer
    lappend used [lsearch -exact $routing_layers $layer]
  }
  set highest [tcl::mathfunc::max {*}$used]
  foreach layer [lrange $routing_layers 0 $highest] {
    if { $layer ni $blocked } {
      fail "$design has no blockage on $layer"
    }
  }
  puts "NOTE $design LEF: [llength $signals] signal pins, [llength $supplies] supply pins,\
    blocked on [lrange $routing_layers 0 $highest]"

  foreach corner $corners {
    set ports [lmap port [get_lib_pins -quiet ${design}_$corner/$design/*] { get_name $port }]
    compare_pins "$design Liberty at $corner" $signals $ports
  }
  dict set block_pins $design $signals
}

# SIMULATION NETLISTS

# Every cell of a netlist needs its Liberty at each corner, and its ports must be the pins of its LEF.
proc check_netlist { design } {
  set block [ord::get_db_block]
  set counts {}
  foreach inst [$block getInsts] {
    dict incr counts [[$inst getMaster] getName]
  }
  foreach name [dict keys $counts] {
    set master [[ord::get_db] findMaster $name]
    if { [regexp {^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} [$master getType]] } {
      fail "$design simulation netlist holds [dict get $counts $name] physical cells $name"
    }
    foreach corner $::corners {
      set found 0
      foreach library [dict get $::libraries $corner] {
        if { [llength [get_lib_cells -quiet $library/$name]] > 0 } {
          set found 1
        }
      }
      if { !$found } {
        fail "no Liberty cell $name at $corner"
      }
    }
  }
  set ports [lmap term [$block getBTerms] { $term getName }]
  compare_pins "$design simulation netlist" [dict get $::block_pins $design] $ports
  return $counts
}

# The top is linked with the lane as a macro, as the chip will see it.
read_verilog $top_views/kilkee_pc.v
if { [catch { link_design kilkee_pc } message] } {
  fail "link kilkee_pc: $message"
}
set counts [check_netlist kilkee_pc]
puts "NOTE kilkee_pc simulation netlist: [llength [[ord::get_db_block] getInsts]] instances of [dict size $counts]\
  cells, [dict get $counts kilkee_lane] lanes as macros"
foreach mode {func shift capture} {
  if { [catch { read_sdc -mode $mode $top_views/kilkee_pc_$mode.sdc } message] } {
    fail "read kilkee_pc_$mode.sdc: $message"
  }
}

# PARASITICS

# The SPEF names the pins of the antenna diodes, so it is read onto the netlists that hold the physical
# cells, with the lane as a module under each of its instances.
read_verilog $lane_views/kilkee_lane_lvs.v
read_verilog $top_views/kilkee_pc_lvs.v
if { [catch { link_design -hier kilkee_pc } message] } {
  fail "link kilkee_pc with the lane's netlist: $message"
}
# The link gives each copy of the lane a module of its own, and the top holds no other hierarchy.
set lanes [lmap inst [get_cells *] { expr { [get_property $inst is_hierarchical] ? [get_name $inst] : [continue] } }]
if { [llength $lanes] == 0 } {
  fail "no lane module under kilkee_pc"
}
foreach corner $corners {
  if { [catch { read_spef -corner $corner $top_views/kilkee_pc_$corner.spef } message] } {
    fail "read $top_views/kilkee_pc_$corner.spef: $message"
  }
  foreach lane $lanes {
    if { [catch { read_spef -corner $corner -path $lane $lane_views/kilkee_lane_$corner.spef } message] } {
      fail "read $lane_views/kilkee_lane_$corner.spef under $lane: $message"
    }
  }
}

# A driver without parasitics passes only where its net has no load, such as a RAM output left open.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set open 0
foreach line [split $annotation "\n"] {
  if { ![string match " *" $line] || [string trim $line] eq "" } {
    continue
  }
  set name [string trim $line]
  set driver [concat [get_pins -quiet $name] [get_ports -quiet $name]]
  if { [llength $driver] == 0 } {
    fail "no pin or port $name, which the parasitic report names"
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  set loads [expr { [llength $net] ? [get_pins -quiet -of_objects $net -filter "direction == input"] : {} }]
  if { [llength $loads] > 0 } {
    fail "no parasitics on $name, which drives [llength $loads] pins"
  } else {
    incr open
  }
}
puts "NOTE parasitics read at $corners onto the top and lanes $lanes; $open drivers without a load have none"

# LANE ALONE

read_verilog $lane_views/kilkee_lane.v
if { [catch { link_design kilkee_lane } message] } {
  fail "link kilkee_lane: $message"
}
set counts [check_netlist kilkee_lane]
puts "NOTE kilkee_lane simulation netlist: [llength [[ord::get_db_block] getInsts]] instances of [dict size $counts] cells"
foreach mode {func shift} {
  if { [catch { read_sdc -mode $mode $lane_views/kilkee_lane_$mode.sdc } message] } {
    fail "read kilkee_lane_$mode.sdc: $message"
  }
}

if { $failures == 0 } {
  puts "READBACK PASS"
} else {
  puts "READBACK FAIL: $failures faults"
  exit 1
}
