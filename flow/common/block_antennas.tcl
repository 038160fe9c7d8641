# antenna diodes at the edges of the hardened blocks and SRAMs named in ANTENNA_BLOCK_MASTERS, once
# the global route's timing repair is done (post_grt.tcl). The abstract of a hardened block gives its
# pins' gate and diffusion areas but not the wires behind them, and the antenna check of the router
# does not count an SRAM's own pin wire (up to 41% of the kit's ratio), so nets across such an edge
# can break the rule in the GDS while check_antennas passes. Each input of such a block gets an
# sg13g2_antennanp beside its pin, and each gate that one of its outputs drives gets one beside it;
# detailed placement then legalizes them and global_connect joins their supplies.
# the flow sources this inside a procedure: what add_diode shares lives in ::block_antennas
namespace eval ::block_antennas {}
set block [ord::get_db_block]
set ::block_antennas::diode [[ord::get_db] findMaster sg13g2_antennanp]
if {$::block_antennas::diode eq "NULL"} {
  error "block_antennas: no sg13g2_antennanp"
}
set masters $::env(ANTENNA_BLOCK_MASTERS)
if {[llength $masters] == 0} {
  error "block_antennas: ANTENNA_BLOCK_MASTERS is empty"
}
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
set found 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $masters [[$inst getMaster] getName]] >= 0} {
    incr found
  }
}
if {$found == 0} {
  error "block_antennas: no instance of $masters"
}
puts "block_antennas: $::block_antennas::count antenna diodes beside the pins of $found instances of $masters and the gates they drive"
detailed_placement
global_connect
