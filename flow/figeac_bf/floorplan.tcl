source $::env(FIGEAC_ROOT)/flow/common/macros.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set channel $::env(CHANNEL_WIDTH)

# notch for the ADC bank: placement blockage and obstructions on every routing and cut layer
set notch_x0 [expr {$die_x0 + $::env(NOTCH_X) * ($die_x1 - $die_x0)}]
set notch_y0 [expr {$die_y0 + $::env(NOTCH_Y) * ($die_y1 - $die_y0)}]
set notch [list [ord::microns_to_dbu $notch_x0] [ord::microns_to_dbu $notch_y0] [$die xMax] [$die yMax]]
odb::dbBlockage_create $block {*}$notch
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer {*}$notch
  }
}
# rows stop one row short of the notch's south edge, so that the last rail lies under TopMetal1 stripes
# that the notch's obstruction has not cut
set row_limit [expr {[lindex $notch 1] - [ord::microns_to_dbu 3.78]}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $row_limit || [$box xMax] <= [lindex $notch 0]} {
    continue
  }
  lassign [$row getOrigin] row_x row_y
  set site [$row getSite]
  set spacing [$row getSpacing]
  set name [$row getName]
  set orient [$row getOrient]
  set sites [expr {([lindex $notch 0] - $row_x) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites $spacing
  }
}
puts [format "notch: x > %.2f, y > %.2f" $notch_x0 $notch_y0]

# south row: corridor, then u_slice1 to u_slice3 with their pins facing the row channel
set slices [instances_of bf_slice]
if {[llength $slices] != 4} {
  error "expected four bf_slice, found [llength $slices]"
}
lassign [master_size [lindex $slices 0]] slice_width slice_height
set x [expr {$die_x0 + $::env(CORRIDOR_WIDTH)}]
foreach index {1 2 3} {
  set slice [instance_named $slices *u_slice$index]
  place_fixed $slice $x $core_y0 R0
  set x [expr {[ord::dbu_to_microns [[$slice getBBox] xMax]] + $channel}]
}
set south_top [ord::dbu_to_microns [[$slice getBBox] yMax]]
if {[ord::dbu_to_microns [[$slice getBBox] xMax]] > $core_x1} {
  error "u_slice3 ends east of the core"
}

# north row: u_slice0 in the core's north-east corner short of the notch, mirrored so its
# pins face the row channel
set slice0 [instance_named $slices *u_slice0]
place_fixed $slice0 [expr {$notch_x0 - $slice_width}] [expr {$core_y1 - $slice_height}] MX
set north_y [ord::dbu_to_microns [[$slice0 getBBox] yMin]]
set slice0_x [ord::dbu_to_microns [[$slice0 getBBox] xMin]]
if {$north_y - $south_top > $channel || $north_y <= $south_top} {
  error [format "row channel of %.2f um, limit %.2f" [expr {$north_y - $south_top}] $channel]
}

# the slices own TopMetal1 over their area: their supply pins are stripes on it
set supply_layer [$tech findLayer $::env(SLICE_SUPPLY_LAYER)]
foreach slice $slices {
  set box [$slice getBBox]
  odb::dbObstruction_create $block $supply_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
puts [format "row channel %.2f um, strip under the notch %.2f um" [expr {$north_y - $south_top}] [expr {$notch_y0 - $south_top}]]

# frame buffer in the north-west corner with its pins south, mask buffer on the south edge of
# the top logic facing north into it
set frame_buf [instances_of RM_IHPSG13_1P_2048x64_c2_bm_bist]
if {[llength $frame_buf] != 1} {
  error "expected one RM_IHPSG13_1P_2048x64_c2_bm_bist, found [llength $frame_buf]"
}
lassign [master_size $frame_buf] frame_width frame_height
place_fixed $frame_buf $core_x0 [expr {$core_y1 - $frame_height}] R0
set mask_buf [instances_of RM_IHPSG13_1P_256x16_c2_bm_bist]
if {[llength $mask_buf] != 1} {
  error "expected one RM_IHPSG13_1P_256x16_c2_bm_bist, found [llength $mask_buf]"
}
lassign [master_size $mask_buf] mask_width mask_height
place_fixed $mask_buf [expr {($core_x0 + $slice0_x - $mask_width) / 2}] $north_y MX

set slice1 [instance_named $slices *u_slice1]
set slice2 [instance_named $slices *u_slice2]
set slice3 [instance_named $slices *u_slice3]
set mouths {}
foreach {west east} [list $slice1 $slice2 $slice2 $slice3] {
  lappend mouths [list [ord::dbu_to_microns [[$west getBBox] xMax]] [ord::dbu_to_microns [[$east getBBox] xMin]]]
}

# pins: STFT and beam on the west edge beside the top logic, reset and top test pins on the
# west edge below it, mask and APB at the corridor mouth, clock and slice scan at the channel mouths
set pin_pitch $::env(PIN_PITCH)
set y [expr {$north_y + 100}]
set y [place_pin_row [ordered_ports {beam_data* beam_valid beam_first beam_ready}] west $y $pin_pitch Metal3]
set y [place_pin_row [ordered_ports {stft_data* stft_valid stft_first stft_frame* stft_ready}] west \
  [expr {$y + 10 * $pin_pitch}] $pin_pitch Metal3]
set test_ports [ordered_ports {rst_n scan_en test_mode}]
foreach bit {0 1 2 3 4} {
  lappend test_ports "scan_in\[$bit\]" "scan_out\[$bit\]"
}
place_pin_row $test_ports west [expr {$south_top - [llength $test_ports] * $pin_pitch}] $pin_pitch Metal3

set corridor_ports [ordered_ports {pclk presetn mask_* paddr* psel penable pwrite pwdata* pstrb* pprot* prdata* pready pslverr}]
set even {}
set odd {}
foreach {first second} $corridor_ports {
  lappend even $first
  if {$second ne ""} {
    lappend odd $second
  }
}
set corridor_start [expr {$die_x0 + $::env(CORRIDOR_PIN_START)}]
set corridor_pitch $::env(CORRIDOR_PIN_PITCH)
place_pin_row $even south $corridor_start [expr {2 * $corridor_pitch}] Metal2
set x [place_pin_row $odd south [expr {$corridor_start + $corridor_pitch}] [expr {2 * $corridor_pitch}] Metal4]
if {$x > [ord::dbu_to_microns [[$slice1 getBBox] xMin]]} {
  error "corridor pins end at $x, beyond the corridor"
}

foreach mouth $mouths slice_pair {{0 1} {2 3}} {
  lassign $mouth x0 x1
  set names {}
  foreach index $slice_pair {
    for {set chain 0} {$chain < 4} {incr chain} {
      set bit [expr {5 + 4 * $index + $chain}]
      lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
  }
  if {$slice_pair eq {0 1}} {
    set names [linsert $names 8 clk]
  }
  set step [expr {($x1 - $x0) / ([llength $names] + 1)}]
  place_pin_row $names south [expr {$x0 + $step}] $step Metal4
}
