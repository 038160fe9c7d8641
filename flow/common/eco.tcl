# timing ECO on the routed database of a level, on sign-off's own extraction: the last hold and
# setup misses that the flow's estimates did not see are repaired with the routing kept, and only
# the nets whose pins changed are routed again. Run by flow.mk as a stage of its own:
#   ECO_SOURCE   the routed database (the base variant's 6_final.odb)
#   ECO_SPEF_DIR sign-off's parasitics of that database, one SPEF a corner
#   RESULTS_DIR  the ECO variant's results: 6_1_fill.odb and .sdc, for the final report and GDS
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] clock_taps.tcl]
read_db $::env(ECO_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] via_rc.tcl]
source [file join [file dirname [info script]] antenna_margin.tcl]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# corner names of the flow against sign-off's
set spef_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
proc read_signoff_spef {} {
  foreach corner $::env(CORNERS) {
    set spef $::env(ECO_SPEF_DIR)/[dict get $::spef_names $corner].spef
    if {![file exists $spef]} {
      error "eco: no sign-off extraction $spef"
    }
    read_spef -corner $corner $spef
  }
}
proc report_eco {stage} {
  puts "eco $stage, worst over the corners:"
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay min -format end -group_path_count 5
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

read_signoff_spef
report_eco before

# the cells before the repair, to find what it changed
set block [ord::get_db_block]
set ::before {}
foreach inst [$block getInsts] {
  dict set ::before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# a cell that stands as it stood when the ECO began: same master, same place
proc ::eco_unchanged {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::before $name]
    && [dict get $::before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]}]
}

# every legalization of the ECO, its own and those of the scripts that it sources (clock_taps.tcl,
# ECO_CLOCK_TCL), moves only the cells that the ECO has added, resized or moved: each unchanged
# cell is held FIRM around detailed_placement and set back to PLACED after it. A legalization that
# pushes an unchanged cell aside makes the ECO route that cell's nets again (run C3: a clock buffer
# moved one row, and its 800 um clock net was routed again from 91 to 203 ps of slew).
proc ::eco_hold_legalize {args} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [::eco_unchanged $inst]} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  catch {::eco_kit_legalize {*}$args} result options
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  puts "eco: legalization with [llength $held] unchanged cells held"
  return -options $options $result
}
rename ::detailed_placement ::eco_kit_legalize
rename ::eco_hold_legalize ::detailed_placement

remove_fillers
global_route -start_incremental
set margin_setup [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.03}]
set margin_hold [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.03}]
# the nets that repair_design adds have no extraction: with the placement estimate loaded beneath
# sign-off's, it sizes their drivers on their wires (run C9 without it: wire-load models, EST-0027,
# and a sg13g2_buf_1 left driving 357 fF)
estimate_parasitics -placement
read_signoff_spef
repair_design -slew_margin 10 -cap_margin 10

# trim_clock_skew gives the early registers of one clock net one buffer, placed at the first of them,
# however far apart they stand: on run C11's first slice ECO an sg13g2_buf_2 drove four registers
# over 336 um of wire and gave their clock pins 164.5 ps of slew at the typical corner, against the
# specification's 150 ps. Every load of a skew buffer that stands more than ::eco_skew_reach um from
# it, or beyond the eighth (the kit's fanout limit), is moved to a skew buffer of its own placed beside
# it on the same clock net, so that it keeps one buffer's delay (a probe on that ECO's result moved ten
# registers at 150 um, and 109 at 40 um). Returns the number of such buffers.
set ::eco_skew_reach 150
set ::eco_skew_split_count 0
proc ::split_skew_buffers {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set reach [ord::microns_to_dbu $::eco_skew_reach]
  set added 0
  foreach inst [$block getInsts] {
    if {![string match skew_buf* [$inst getName]]} {
      continue
    }
    set clock_net [[$inst findITerm A] getNet]
    set skew_net [[$inst findITerm X] getNet]
    set box [$inst getBBox]
    set kept 0
    foreach iterm [$skew_net getITerms] {
      # the buffer's own pin, and skew buffers in a chain, which keep their place
      if {[$iterm getInst] eq $inst || [string match skew_* [[$iterm getInst] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      if {abs($x - [$box xMin]) + abs($y - [$box yMin]) <= $reach && $kept < 8} {
        incr kept
        continue
      }
      incr ::eco_skew_split_count
      set buffer [odb::dbInst_create $block $master skew_split_buf$::eco_skew_split_count]
      set net [odb::dbNet_create $block skew_split_net$::eco_skew_split_count]
      $net setSigType CLOCK
      $iterm disconnect
      $iterm connect $net
      [$buffer findITerm A] connect $clock_net
      [$buffer findITerm X] connect $net
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      incr added
      puts "split_skew_buffers: [[$iterm getInst] getName] moved from [$inst getName] to [$buffer getName]"
    }
  }
  return $added
}

# skew: the earliest registers get a buffer ahead of their clock pin (clock_taps.tcl), split where
# they stand apart, and trimmed again on the split buffers' own delays
for {set round 1} {$round <= 3} {incr round} {
  trim_clock_skew $::env(ECO_SKEW_TARGET)
  set split [::split_skew_buffers]
  puts "eco: skew round $round, $split skew buffers split off"
  if {!$split} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  read_signoff_spef
}
# a level's own clock work on sign-off's extraction, where its configuration names a script
if {[info exists ::env(ECO_CLOCK_TCL)] && $::env(ECO_CLOCK_TCL) ne ""} {
  source $::env(ECO_CLOCK_TCL)
}
repair_timing -setup -setup_margin $margin_setup -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $margin_hold -skip_buffer_removal

# a buffer at each port that switches: an input whose net meets a cell other than a buffer or delay
# cell gets one (setup repair removes port buffers where it gains by it), and so does an output
# driven by another cell. Where the output's net has loads inside the level as well, the new buffer
# drives the port alone and the inside loads stay on the driver's net (insert_buffer on the net would
# take them along: run R3 with that rule had two antenna faults; run T1 without it left scan_out[0]
# and scan_out[1] bare)
set port_count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set bare 0
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      if {![is_buffer_cell [$iterm getInst]]} {
        set bare 1
      }
    }
  } elseif {[$bterm getIoType] eq "OUTPUT" && [llength [$net getBTerms]] == 1} {
    set drivers {}
    set inside_loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } else {
        incr inside_loads
      }
    }
    if {[llength $drivers] == 1 && ![is_buffer_cell [[lindex $drivers 0] getInst]]} {
      set bare [expr {$inside_loads == 0 ? 1 : 2}]
    }
  }
  if {!$bare} {
    continue
  }
  lassign [$bterm getFirstPinLocation] ok x y
  incr port_count
  if {$bare == 2} {
    set master [[ord::get_db] findMaster sg13g2_buf_2]
    set buffer [odb::dbInst_create $block $master eco_port_buf$port_count]
    set port_net [odb::dbNet_create $block eco_port_net$port_count]
    [$buffer findITerm A] connect $net
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm X] connect $port_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "eco: [$buffer getName] at port [$bterm getName], its net's inside loads left on [$net getName]"
    continue
  }
  set created [insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_port_buf$port_count -net_name eco_port_net$port_count]
  puts "eco: [get_full_name $created] at port [$bterm getName]"
}
detailed_placement
check_placement
# legalization as the kit has it again
rename ::detailed_placement ""
rename ::eco_kit_legalize ::detailed_placement

# the nets of every new, resized or moved cell lose their wires and are routed again
set touched {}
set moved 0
foreach inst [$block getInsts] {
  if {[::eco_unchanged $inst]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $::before $name] && [lindex [dict get $::before $name] 0] eq [[$inst getMaster] getName]} {
    incr moved
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again; $moved cells of the same master moved by legalization"
global_route -end_incremental
source $::env(FASTROUTE_TCL)
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
# rerouted nets can break the antenna rules again, or come within the repair's margin of them
# (antenna_margin.tcl): diodes and another route, up to three rounds, until a round adds no diode.
# A round's diodes are counted in the database (antenna cells after less before): repair_antennas
# returns the session's running count, so that its value stays above zero once one diode is in.
proc ::eco_antenna_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      incr count
    }
  }
  return $count
}
for {set round 1} {$round <= 3} {incr round} {
  set cells [::eco_antenna_cells]
  set reported [repair_antennas]
  set diodes [expr {[::eco_antenna_cells] - $cells}]
  puts "eco: antenna repair, round $round: $diodes diodes added (repair_antennas returned $reported)"
  if {!$diodes} {
    break
  }
  detailed_route {*}$route_args
}
# what the diodes could not mend is left to sign-off's antenna check, which fails on it
set remaining [check_antennas]
if {$remaining} {
  puts "eco: $remaining antenna faults remain after three rounds of repair"
}
if {![design_is_routed]} {
  error "eco: unrouted nets after the ECO"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco: written $::env(RESULTS_DIR)/6_1_fill.odb"
