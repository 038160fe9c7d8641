# soft blockages keep the synthesized logic west of u_slice0 during global placement and leave
# the corridor, the channels and the strip to repeaters and clock buffers; the bottom of the
# channels between the south-row slices stays open for the slice chains' retiming registers.
# They are made after macro placement, whose area check would count them as full.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set die [$block getDieArea]
set notch_y0 [expr {[ord::dbu_to_microns [$die yMin]] + $::env(NOTCH_Y) * [ord::dbu_to_microns [$die dy]]}]

set south {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bf_slice"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    lappend south [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  } else {
    set north [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]]]
  }
}
set south [lsort -real -index 0 $south]
lassign $north slice0_x north_y slice0_x1
set mouth_top [expr {$core_y0 + $::env(MOUTH_DEPTH)}]
set mouth_west [list [lindex $south 0 1] [lindex $south 1 0]]
set mouth_east [list [lindex $south 1 1] [lindex $south 2 0]]

foreach box [list \
  [list $core_x0 $mouth_top $core_x1 $north_y] \
  [list $core_x0 $core_y0 [lindex $mouth_west 0] $mouth_top] \
  [list [lindex $mouth_west 1] $core_y0 [lindex $mouth_east 0] $mouth_top] \
  [list [lindex $mouth_east 1] $core_y0 $core_x1 $mouth_top] \
  [list $slice0_x1 $north_y $core_x1 $notch_y0] \
  [list [expr {$slice0_x - $::env(MACRO_ROWS_HALO_X)}] $north_y $slice0_x $core_y1]] {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  $blockage setSoft
}
