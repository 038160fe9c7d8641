# antenna diodes at the edges of the hardened blocks, at the top once its global route and timing
# repair are done (post_grt.tcl): the abstract of a hardened block gives its pins' gate and
# diffusion areas but not the wires behind them, so each block input gets an sg13g2_antennanp
# beside its pin, and each gate that a block output drives gets one beside it; detailed placement
# then legalizes them and global_connect joins their supplies.
# the flow sources this inside a procedure: what add_diode shares lives in ::block_antennas
namespace eval ::block_antennas {}
set block [ord::get_db_block]
set ::block_antennas::diode [[ord::get_db] findMaster sg13g2_antennanp]
if {$::block_antennas::diode eq "NULL"} {
  error "block_antennas: no sg13g2_antennanp"
}
set masters $::env(BLOCK_CLOCK_MASTERS)
set ::block_antennas::count 0
proc ::block_antennas::add_diode {net x y name} {
  variable diode
  variable count
  set inst [odb::dbInst_create [ord::get_db_block] $diode $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr count
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set bbox [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set tag "ant_[regsub -all {[^A-Za-z0-9]} "[$inst getName]_[[$iterm getMTerm] getName]" _]"
    lassign [$iterm getAvgXY] ok x y
    # just outside the block's edge nearest the pin
    set dx [expr {min($x - [$bbox xMin], [$bbox xMax] - $x)}]
    set dy [expr {min($y - [$bbox yMin], [$bbox yMax] - $y)}]
    if {$dy <= $dx} {
      set y [expr {$y - [$bbox yMin] < [$bbox yMax] - $y ? [$bbox yMin] - 4000 : [$bbox yMax] + 1000}]
    } else {
      set x [expr {$x - [$bbox xMin] < [$bbox xMax] - $x ? [$bbox xMin] - 3000 : [$bbox xMax] + 1000}]
    }
    if {[$iterm isInputSignal]} {
      ::block_antennas::add_diode $net $x $y $tag
    } elseif {[$iterm isOutputSignal]} {
      set index 0
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal] || [[$sink getInst] getName] eq [$inst getName]} {
          continue
        }
        lassign [$sink getAvgXY] ok sx sy
        ::block_antennas::add_diode $net $sx $sy "${tag}_$index"
        incr index
      }
    }
  }
}
puts "block_antennas: $::block_antennas::count antenna diodes beside the hardened blocks' pins and the gates they drive"
detailed_placement
global_connect
