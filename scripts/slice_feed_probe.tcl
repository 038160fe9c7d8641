# probe, not one of the project's checks: feed points of one slice instance's TopMetal1 supply pins
# where the top's TopMetal2 straps of the same net cross them, in the slice's own coordinates, as a
# [power] sources table for sign-off's IR check of the slice (chip integration notes, "IR drop").
# Run on C6's databases as
#   TOP_ODB=build/flow/results/ihp-sg13g2/figeac_bf/eco/6_final.odb INSTANCE=u_slice0 OUT=probe.toml \
#     openroad -exit -no_init -no_splash -threads 1 scripts/slice_feed_probe.tcl
# and included, with the slice's limits, into a copy of signoff/bf_slice.toml for
#   signoff run COPY --only power,ir --out OWN_FOLDER
read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set inst [$block findInst $::env(INSTANCE)]
set master [$inst getMaster]
set bb [$inst getBBox]
set bx0 [$bb xMin]; set by0 [$bb yMin]
set H [$master getHeight]
set orient [$inst getOrient]
if {$orient ni {R0 MX}} { error "slice_feed_probe: $::env(INSTANCE) stands in $orient, not R0 or MX" }
proc to_top {x y} {
  if {$::orient eq "R0"} { return [list [expr {$::bx0 + $x}] [expr {$::by0 + $y}]] }
  return [list [expr {$::bx0 + $x}] [expr {$::by0 + $::H - $y}]]
}
proc to_slice {x y} {
  if {$::orient eq "R0"} { return [list [expr {$x - $::bx0}] [expr {$y - $::by0}]] }
  return [list [expr {$x - $::bx0}] [expr {$::H - ($y - $::by0)}]]
}
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
set out [open $::env(OUT) w]
puts $out "\[power\]"
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $tm2} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set points {}
  foreach mpin [[$master findMTerm $net_name] getMPins] {
    foreach mbox [$mpin getGeometry] {
      if {[$mbox getTechLayer] ne $tm1} { continue }
      lassign [to_top [$mbox xMin] [$mbox yMin]] ax ay
      lassign [to_top [$mbox xMax] [$mbox yMax]] bx by
      set rx0 [expr {min($ax,$bx)}]; set rx1 [expr {max($ax,$bx)}]
      set ry0 [expr {min($ay,$by)}]; set ry1 [expr {max($ay,$by)}]
      foreach s $straps {
        lassign $s x0 y0 x1 y1
        set ox0 [expr {max($x0, $rx0)}]; set ox1 [expr {min($x1, $rx1)}]
        set oy0 [expr {max($y0, $ry0)}]; set oy1 [expr {min($y1, $ry1)}]
        if {$ox0 < $ox1 && $oy0 < $oy1} {
          # centre of the overlap, back into the slice's coordinates
          set cx [expr {($ox0 + $ox1) / 2}]; set cy [expr {($oy0 + $oy1) / 2}]
          lassign [to_slice $cx $cy] px py
          lappend points [format {["TopMetal1", %.3f, %.3f]} [ord::dbu_to_microns $px] [ord::dbu_to_microns $py]]
        }
      }
    }
  }
  puts "$net_name: [llength $points] crossings"
  puts $out "sources.$net_name = \[[join $points {, }]\]"
}
close $out
