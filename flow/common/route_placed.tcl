# global route of the placed top, before the clock tree, to judge the channels: the clock nets
# are routed as ordinary nets here
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/3_grt_congestion.rpt -allow_congestion -verbose
write_db $::env(RESULTS_DIR)/3_grt.odb

# nets crossing the row channel above u_slice2, per layer, against the layer's tracks there
set block [ord::get_db_block]
set top_y {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bf_slice"} {
    continue
  }
  if {[$inst getOrient] eq "MX"} {
    set top_y [[$inst getBBox] yMin]
  }
  if {[string match *u_slice2 [$inst getName]]} {
    set slice2 [$inst getBBox]
  }
}
set y0 [$slice2 yMax]
set cut_x [expr {([$slice2 xMin] + [$slice2 xMax]) / 2}]
set crossing {}
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box xMin] <= $cut_x && [$box xMax] >= $cut_x && [$box yMax] > $y0 && [$box yMin] < $top_y} {
      dict set crossing [[$guide getLayer] getName] [$net getName] 1
    }
  }
}
set report [open $::env(REPORTS_DIR)/3_grt_row_channel.txt w]
puts $report [format "row channel above u_slice2, %.1f um, cut at x = %.1f um" \
  [ord::dbu_to_microns [expr {$top_y - $y0}]] [ord::dbu_to_microns $cut_x]]
puts $report [format "%-10s %6s %6s" layer nets tracks]
set tech [ord::get_db_tech]
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"
    || [$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} {
    continue
  }
  set name [$layer getName]
  set nets [expr {[dict exists $crossing $name] ? [dict size [dict get $crossing $name]] : 0}]
  set tracks [expr {($top_y - $y0) / [$layer getPitchY]}]
  puts $report [format "%-10s %6d %6d" $name $nets $tracks]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/3_grt_row_channel.txt]
