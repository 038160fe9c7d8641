# bad input for scripts/power_sources.tcl: the routed top with every special wire of VDD and VSS
# taken off, a database without straps (POWER_ODB in, STRIPPED_ODB out)
read_db $::env(POWER_ODB)
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
write_db $::env(STRIPPED_ODB)
