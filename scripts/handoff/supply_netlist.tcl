# netlist of a level with its supply pins, for the chip's LVS
if {![file isfile $::env(HANDOFF_ODB)]} {
  error "supply_netlist: missing $::env(HANDOFF_ODB)"
}
read_db $::env(HANDOFF_ODB)

# cells whose CDL subcircuit holds no device (fill) are left out; decaps and antenna diodes stay,
# because the chip's LVS extracts their devices
set devices [dict create]
set handle [open $::env(CDL_FILE)]
set cell ""
while {[gets $handle line] >= 0} {
  if {[regexp -nocase {^\.subckt\s+(\S+)} $line -> cell]} {
    dict set devices $cell 0
  } elseif {[regexp -nocase {^\.ends} $line]} {
    set cell ""
  } elseif {$cell ne "" && [regexp {^[A-Za-z]} $line]} {
    dict incr devices $cell
  }
}
close $handle

set empty {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[dict exists $devices $name] && [dict get $devices $name] == 0} {
      lappend empty $name
    }
  }
}
if {[llength $empty] == 0} {
  error "supply_netlist: no cell without devices found in $::env(CDL_FILE)"
}
puts "supply_netlist: left out [join $empty {, }]"

file mkdir [file dirname $::env(HANDOFF_NETLIST)]
write_verilog -include_pwr_gnd -remove_cells $empty $::env(HANDOFF_NETLIST)
puts "supply_netlist: wrote $::env(HANDOFF_NETLIST)"
