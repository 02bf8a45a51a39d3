read_db $::env(ODB)

# NET NAMES

# A net that shares its name with an instance cannot be read back from the netlist or the SPEF, so such a
# net takes a suffix; wires, pins and cells stay as they are.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] ne "NULL" } {
    $net rename ${name}_net
    puts "net $name renamed ${name}_net"
    incr renamed
  }
}
puts "ECO: $renamed nets renamed"

write_db $::env(OUT).odb
write_def $::env(OUT).def
