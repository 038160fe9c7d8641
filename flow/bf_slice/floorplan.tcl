source $::env(FIGEAC_ROOT)/flow/common/macros.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# covariance memories along the south edge, mirrored so their pins face north
set cov [instances_of RM_IHPSG13_1P_2048x64_c2_bm_bist]
if {[llength $cov] != 2} {
  error "expected two RM_IHPSG13_1P_2048x64_c2_bm_bist, found [llength $cov]"
}
set speech [instance_named $cov *u_cov_speech*]
set noise [instance_named $cov *u_cov_noise*]
lassign [master_size $speech] cov_width cov_height
set cov_gap $::env(SRAM_GAP)
place_fixed $speech $core_x0 $core_y0 MX
place_fixed $noise [expr {$core_x0 + $cov_width + $cov_gap}] $core_y0 MX

# weights memory in the north-east corner, pins facing south
set weights [instances_of RM_IHPSG13_1P_256x64_c2_bm_bist]
if {[llength $weights] != 1} {
  error "expected one RM_IHPSG13_1P_256x64_c2_bm_bist, found [llength $weights]"
}
lassign [master_size $weights] weights_width weights_height
place_fixed $weights [expr {$core_x1 - $weights_width}] [expr {$core_y1 - $weights_height}] R0
set weights_x0 [ord::dbu_to_microns [[$weights getBBox] xMin]]

# pins on the north edge, west of u_weights, by interface from west to east
set pin_pitch $::env(PIN_PITCH)
set pin_x [expr {$core_x0 + $::env(PIN_START)}]
foreach patterns {
  {rst_n scan_en test_mode scan_in* scan_out*}
  {bin_valid bin_first bin_data* bin_credit}
  {clk}
  {wgt_valid wgt_first wgt_data* wgt_credit}
} {
  set pin_x [place_pin_row [ordered_ports $patterns] north $pin_x $pin_pitch $::env(PIN_LAYER_V)]
  set pin_x [expr {$pin_x + 2 * $pin_pitch}]
}
if {$pin_x > $weights_x0} {
  error "north pins end at $pin_x, east of u_weights at $weights_x0"
}
