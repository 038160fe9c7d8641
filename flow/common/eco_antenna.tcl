# antenna faults that the timing ECO's own repair leaves (eco.tcl: three rounds of repair_antennas and
# route), on the ECO variant's routed database: each gate pin over a ratio gets an sg13g2_antennanp placed
# beside it and joined to its net, the net is routed again, and the database is written back only when
# check_antennas then finds nothing. On run C11's top, repair_antennas put five diodes about 390 um from
# the one failing pin, u_dispatch.g_config[2].value[3] on a clock net (Metal2 ratio 343 against 200), and
# the fault stayed through all three rounds. A database without a fault is left as it is.
#   RESULTS_DIR  the ECO variant's results: 6_1_fill.odb is read and written again
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb

# the gate pins that check_antennas reports over a ratio, from its verbose report
proc ::eco_antenna_pins {report} {
  set handle [open $report]
  set pins {}
  set pin ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[string match "*(VIOLATED)*" $line]} {
      if {$pin eq ""} {
        close $handle
        error "eco_antenna: a violation before any pin in $report"
      }
      if {[lsearch -exact $pins $pin] < 0} {
        lappend pins $pin
      }
    }
  }
  close $handle
  return $pins
}

set report $::env(REPORTS_DIR)/eco_antenna_before.rpt
set faults [check_antennas -verbose -report_file $report]
set pins [::eco_antenna_pins $report]
puts "eco_antenna: $faults nets over an antenna ratio, [llength $pins] gate pins"
if {$faults != 0 && [llength $pins] == 0} {
  error "eco_antenna: check_antennas reports $faults nets but no pin could be read from $report"
}
if {$faults == 0} {
  puts "eco_antenna: nothing to repair, $::env(RESULTS_DIR)/6_1_fill.odb left as it is"
} else {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  remove_fillers
  global_route -start_incremental
  # every cell but the new diodes is held where it stands for the legalization
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  set nets {}
  set index 0
  foreach name $pins {
    # the report names a pin as instance/terminal, the instance as the database names it
    set slash [string last / $name]
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco_antenna: no instance $inst_name for pin $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
      error "eco_antenna: no pin $name"
    }
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] ok x y
    incr index
    set cell [odb::dbInst_create $block $diode eco_antenna_diode$index]
    $cell setLocation [expr {int($x)}] [expr {int($y)}]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    dict set nets [$net getName] $net
    puts "eco_antenna: [$cell getName] beside $name on [$net getName]"
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
  foreach {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  source $::env(FASTROUTE_TCL)
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_antenna_route_drc.rpt -verbose 1
  if {![design_is_routed]} {
    error "eco_antenna: unrouted nets after the antenna repair"
  }
  set remaining [check_antennas -verbose -report_file $::env(REPORTS_DIR)/eco_antenna_after.rpt]
  if {$remaining != 0} {
    error "eco_antenna: $remaining nets still over an antenna ratio; the database is not written"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  puts "eco_antenna: [llength $pins] diodes added, no antenna fault left; written $::env(RESULTS_DIR)/6_1_fill.odb"
}
