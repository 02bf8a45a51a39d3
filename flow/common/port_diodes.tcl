# PORT DIODES

# The abstract carries no antenna values, so the top's wire to an input pin would load the gate inside
# unseen: each input gets a diode beside its pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set inst [odb::dbInst_create $block $diode "port_diode_[$bterm getId]"]
  [$inst findITerm A] connect $net
  set box [$bterm getBBox]
  $inst setLocation [expr { [$box xMin] - 10 * $dbu }] [$box yMin]
  $inst setPlacementStatus PLACED
  incr count
}
global_connect
detailed_placement
puts "Port diodes: $count"
