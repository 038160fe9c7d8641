# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# stripe positions from the placed slices: a TopMetal1 pair in the middle of each channel
# between the south-row slices, and a TopMetal2 pair in the middle of the row channel
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set south {}
set north_y {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bf_slice"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    lappend south [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  } else {
    set north_y [ord::dbu_to_microns [$box yMin]]
  }
}
set south [lsort -real -index 0 $south]
if {[llength $south] != 3 || $north_y eq ""} {
  error "pdn: expected three slices in R0 and one in MX"
}
set channel_west [expr {([lindex $south 0 1] + [lindex $south 1 0]) / 2}]
set channel_east [expr {([lindex $south 1 1] + [lindex $south 2 0]) / 2}]
set row_channel [expr {([lindex $south 0 2] + $north_y) / 2}]

set tm1_width 4.0
set tm1_spacing 4.0
set tm1_period [expr {$channel_east - $channel_west}]
set tm1_pitch [expr {round(100.0 * $tm1_period / round($tm1_period / 75.0)) / 100.0}]
set tm1_pair [expr {2 * $tm1_width + $tm1_spacing}]
set tm1_offset [expr {fmod($channel_west - $core_x0 - $tm1_pair / 2, $tm1_pitch)}]

# TopMetal2 lines wider than 5 um must keep 5 um apart where they run side by side (TM2.bR)
set tm2_width 10.0
set tm2_spacing 5.0
set tm2_pitch 100.0
set tm2_pair [expr {2 * $tm2_width + $tm2_spacing}]
set tm2_offset [expr {fmod($row_channel - $core_y0 - $tm2_pair / 2, $tm2_pitch)}]
puts [format "pdn: TopMetal1 pitch %.2f offset %.2f, TopMetal2 pitch %.2f offset %.2f" \
  $tm1_pitch $tm1_offset $tm2_pitch $tm2_offset]

# cell grid: rails, TopMetal1 upright, TopMetal2 straps over the whole L as the block's pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -spacing $tm1_spacing -pitch $tm1_pitch -offset $tm1_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -spacing $tm2_spacing -pitch $tm2_pitch -offset $tm2_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# slices: the straps join their TopMetal1 pins by vias alone; the floorplan keeps the cell
# grid's TopMetal1 stripes off them with an obstruction
define_pdn_grid -name slices -macro -cells bf_slice -halo {2 2 2 2}
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}

# memories: Metal5 across their upright Metal4 supply pins, as in the slice
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} \
  -grid_over_pg_pins -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 9.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
