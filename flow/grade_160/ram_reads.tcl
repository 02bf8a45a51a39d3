foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if { $::env(STAGE) eq "final" } {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules -for_timing
} elseif { $::env(STAGE) eq "grt" } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# RAM READS

# For each RAM: the worst read into a register, the RAM's clock arrival against its capture registers' and
# the registers' distance from the RAM, from one path per endpoint.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "stage $::env(STAGE), corner $::env(CORNER)"
foreach ram [$block getInsts] {
  if { ![string match RM_IHPSG13_* [[$ram getMaster] getName]] } {
    continue
  }
  set name [$ram getName]
  set clocks [get_pins -quiet "$name/*_CLK"]
  if { [llength $clocks] == 0 } {
    puts "FAIL $name: no clock pin found"
    continue
  }
  sta::redirect_string_begin
  report_checks -from $clocks -path_delay max -group_path_count 1000 -endpoint_path_count 1 -digits 3
  set text [sta::redirect_string_end]
  set worst ""
  set skews {}
  set distances {}
  set paths 0
  set launch ""
  set capture ""
  foreach line [split $text "\n"] {
    if { [regexp {^Endpoint: (\S+)} $line -> endpoint] } {
      set launch ""
      set capture ""
      set register [$block findInst [string map {\\ {}} $endpoint]]
      if { $register ne "NULL" } {
        lassign [[$register getBBox] xMin] x
        set box [$ram getBBox]
        set register_box [$register getBBox]
        set dx [expr { max(0, max([$box xMin] - [$register_box xMax], [$register_box xMin] - [$box xMax])) }]
        set dy [expr { max(0, max([$box yMin] - [$register_box yMax], [$register_box yMin] - [$box yMax])) }]
        lappend distances [expr { ($dx + $dy) / double($dbu) }]
      }
    } elseif { [regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay} $line -> delay] } {
      if { $launch eq "" } {
        set launch $delay
      } else {
        set capture $delay
        lappend skews [expr { $launch - $capture }]
      }
    } elseif { [regexp {^\s+(-?[0-9.]+)\s+slack} $line -> slack] } {
      incr paths
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
      }
    }
  }
  if { $paths == 0 } {
    puts "FAIL $name: no read path timed"
    continue
  }
  puts [format "ram %s reads %d worst slack %.3f ns, clock later than its registers by %.3f to %.3f ns, registers %.1f to %.1f um away" \
    $name $paths $worst [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews] \
    [tcl::mathfunc::min {*}$distances] [tcl::mathfunc::max {*}$distances]]
}
