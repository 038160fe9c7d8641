# the retiming registers of each slice chain go to the mouth of its channel (slices 0 and 1 to
# the west channel, 2 and 3 to the east one, beside their scan pins) before the chains are
# stitched; detailed placement then gives them legal sites there
source $::env(FIGEAC_ROOT)/flow/common/scan.tcl

set block [ord::get_db_block]
set core_y0 [[$block getCoreArea] yMin]
set south {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bf_slice" && [$inst getOrient] eq "R0"} {
    set box [$inst getBBox]
    lappend south [list [$box xMin] [$box xMax]]
  }
}
set south [lsort -integer -index 0 $south]
set mouth_x [list [expr {([lindex $south 0 1] + [lindex $south 1 0]) / 2}] \
  [expr {([lindex $south 1 1] + [lindex $south 2 0]) / 2}]]
set mouth_y [expr {$core_y0 + [ord::microns_to_dbu [expr {$::env(MOUTH_DEPTH) / 2.0}]]}]

set moved 0
foreach inst [$block getInsts] {
  if {[$inst findITerm D] eq "NULL" || [$inst findITerm CLK] eq "NULL" || [is_scan_flop $inst]} {
    continue
  }
  foreach pin {D Q} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "bf_slice" && [string match scan_* [[$iterm getMTerm] getName]]} {
        regexp {([0-3])$} [[$iterm getInst] getName] -> index
        $inst setLocation [lindex $mouth_x [expr {$index / 2}]] $mouth_y
        incr moved
      }
    }
  }
}
puts "retiming: $moved registers moved to the channel mouths"

source $::env(FIGEAC_ROOT)/flow/common/scan_stitch.tcl
