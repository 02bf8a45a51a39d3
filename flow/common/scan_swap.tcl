set db [ord::get_db]
set block [ord::get_db_block]

# SCAN TWINS

set twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}
set clock_gates {sg13g2_slgcp_1 sg13g2_lgcp_1}

# SWAP

# The scan twins have more pins, so each flop is built anew under its own name and joined to its nets.
# Scan data stays open here: the chains are stitched by location once the cells are placed.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [dict exists $twins $master] } {
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" } {
        dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
    dict for {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
  }
}

# CHECK

set plain {}
set scan 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [lsearch -exact $scan_masters $name] >= 0 } {
    incr scan
  } elseif { [$master isSequential] && ![$master isBlock] && [lsearch -exact $clock_gates $name] < 0 } {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
puts "Scan swap: $swapped flops swapped, $scan scan flops in all"
if { [llength $plain] > 0 } {
  error "[llength $plain] sequential cells have no scan twin: [lrange $plain 0 9]"
}
