# scan chains are stitched by location once the cells have places; SCAN_CHAINS gives the
# chains of each clock as the bits of scan_in and scan_out that carry them (clk:0,1,2,3)
source $::env(FIGEAC_ROOT)/flow/common/scan.tcl

set block [ord::get_db_block]

proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [net_loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![is_buffer $inst] && [[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} {
      return
    }
    set upstream NULL
    if {[is_buffer $inst]} {
      set upstream [[input_iterm $inst] getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

proc flop_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# registers by clock
set domains {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set root [clock_root $inst]
  if {$root eq ""} {
    error "scan: no clock port reaches [$inst getName]"
  }
  dict lappend domains $root $inst
}

set scan_enable [net_behind_buffers [port_net scan_en]]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]

foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock bits
  set bits [split $bits ,]
  if {![dict exists $domains $clock]} {
    error "scan: no registers on $clock"
  }
  set flops [dict get $domains $clock]
  dict unset domains $clock

  # serpentine order over bands about as tall as the mean spacing of the registers
  set x_min inf
  set y_min inf
  set x_max -inf
  set y_max -inf
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set x_min [expr {min($x_min, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set x_max [expr {max($x_max, $x)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set area [expr {max(1.0, double($x_max - $x_min) * ($y_max - $y_min))}]
  set band [expr {max(1.0, sqrt(3.0 * $area / [llength $flops]))}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int(($y - $y_min) / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -command {apply {{a b} {
    set by_row [expr {[lindex $a 0] - [lindex $b 0]}]
    if {$by_row != 0} { return $by_row }
    return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1]}]
  }}} $keyed] {
    lappend ordered [lindex $item 2]
  }

  # equal lengths, and never ending on a synchronizer's first stage
  set count [llength $bits]
  set total [llength $ordered]
  for {set chain 0} {$chain < $count} {incr chain} {
    set bit [lindex $bits $chain]
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set members [lrange $ordered $first $last]
    if {[llength $members] == 0} {
      error "scan: chain $bit on $clock is empty"
    }
    set end [expr {[llength $members] - 1}]
    while {$end >= 0 && [is_first_stage [lindex $members $end]]} {
      incr end -1
    }
    if {$end < 0} {
      error "scan: chain $bit holds only synchronizer first stages"
    }
    set tail [lindex $members $end]
    set members [concat [lreplace $members $end $end] [list $tail]]

    set previous [net_behind_buffers [port_net "scan_in\[$bit\]"]]
    foreach inst $members {
      [$inst findITerm SCE] connect $scan_enable
      [$inst findITerm SCD] connect $previous
      set previous [flop_net $inst Q]
    }

    # the port buffer of scan_out, or the port itself, moves from its tie to the chain's end
    set bterm [$block findBTerm "scan_out\[$bit\]"]
    set old_net [$bterm getNet]
    set driver [expr {$old_net eq "NULL" ? "NULL" : [net_driver $old_net]}]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]] && [llength [net_loads $old_net]] == 0} {
      set port_input [input_iterm [$driver getInst]]
      set old_net [$port_input getNet]
      $port_input disconnect
      $port_input connect $previous
    } else {
      $bterm disconnect
      $bterm connect $previous
    }
    remove_dead_drivers $old_net

    puts $report [format "chain %2d  %-5s %5d registers  %s .. %s" $bit $clock [llength $members] \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
  }
}

if {[dict size $domains] > 0} {
  error "scan: registers on [dict keys $domains] have no chain"
}
close $report
puts "scan: chains written to $::env(REPORTS_DIR)/scan_chains.txt"
