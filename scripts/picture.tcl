set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set width 2400
if { [info exists ::env(WIDTH)] } {
  set width $::env(WIDTH)
}
save_image -width $width $::env(IMAGE)
