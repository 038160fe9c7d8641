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

# a register's tie cells go along with it: left where global placement put them, the tie nets of
# run C1 ran up to 4.6 mm to the channel mouths and their slew reached 2.9 ns (limit 2.507)
set ::ties_moved 0
proc move_register_ties {inst} {
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set tie ""
    set others 0
    foreach pin [$net getITerms] {
      if {[string match sg13g2_tie* [[[$pin getInst] getMaster] getName]]} {
        set tie [$pin getInst]
      } elseif {[$pin getInst] ne $inst} {
        incr others
      }
    }
    if {$tie ne "" && $others == 0} {
      $tie setLocation $x $y
      incr ::ties_moved
    }
  }
}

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
        move_register_ties $inst
      }
    }
  }
}
puts "retiming: $moved registers moved to the channel mouths, $::ties_moved tie cells with them"

source $::env(FIGEAC_ROOT)/flow/common/scan_stitch.tcl
