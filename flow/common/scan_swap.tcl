# every register becomes a scan register, except the top's retiming registers on the slice
# chains, which stay plain because they already sit on those chains
source $::env(FIGEAC_ROOT)/flow/common/scan.tcl

set block [ord::get_db_block]
set db [ord::get_db]

proc on_slice_chain {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_* [$bterm getName]]} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [string match scan_* [[$iterm getMTerm] getName]]} {
      return 1
    }
  }
  return 0
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $::scan_masters $name]} {
    continue
  }
  if {[on_slice_chain [[$inst findITerm D] getNet]] || [on_slice_chain [[$inst findITerm Q] getNet]]} {
    incr kept
    continue
  }

  set scan_master [$db findMaster [dict get $::scan_masters $name]]
  set inst_name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  incr swapped
}
puts "scan: $swapped registers replaced, $kept retiming registers kept"
