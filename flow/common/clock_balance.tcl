# clock of the hardened blocks at the top, run from post_cts.tcl once the tree of the top's own
# registers is built (plan, section Clocking):
# 1. each block clock pin taken off by pre_cts.tcl gets a chain of buffers of its own from the
#    clock port, along the channel: up from the port to the pin's height, then across to the pin;
# 2. delay cells at the head of the faster chains bring every block pin to the latest arrival;
# 3. delay cells between the port and the tree's root, or at the head of every chain, then put the
#    mean arrival at the top's registers at the blocks' pins plus the blocks' own mean insertion,
#    read from the block's timing views (BLOCK_INSERTION, the slow corner's figure).
# The clock that the port carries has the port's name.
# Arrivals are the latest over the corners loaded, which is the slow corner's.

proc clock_port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "clock_balance: no port $port"
  }
  return [$bterm getNet]
}

proc new_cell {master_name name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "clock_balance: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# the name stem of the chain that feeds a block instance's clock pin
proc chain_tag {inst_name} {
  return "bclk_[regsub -all {[^A-Za-z0-9]} $inst_name _]"
}

proc is_group_register {pin} {
  if {![info exists ::group_clock_pins] || [llength $::group_clock_pins] == 0} {
    return 0
  }
  return [expr {[lsearch -exact $::group_clock_pins [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]] >= 0}]
}

proc pin_arrival {inst_name pin_name} {
  set arrival [get_property [get_pins $inst_name/$pin_name] arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    error "clock_balance: no clock arrival at $inst_name/$pin_name"
  }
  return $arrival
}

proc refresh_timing {} {
  detailed_placement
  estimate_parasitics -placement
}

# puts a delay cell between the net driving the head's input pin and the head: returns the new cell
proc insert_delay_before {head_inst master_name tag {pin_name A}} {
  set iterm [$head_inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "clock_balance: no pin $pin_name on [$head_inst getName]"
  }
  set upstream [$iterm getNet]
  lassign [$iterm getAvgXY] ok x y
  set delay [new_cell $master_name "${tag}_dly[incr ::clock_balance_count]" $x $y]
  set between [new_clock_net "${tag}_dly_net$::clock_balance_count"]
  $iterm disconnect
  [$delay findITerm A] connect $upstream
  [$delay findITerm X] connect $between
  $iterm connect $between
  return $delay
}

# the output pin that drives the net of iterm, or "" where the pin has no net or the net no driver;
# the walks up a clock chain below (chain_delay_cells, clock_gate_of; clock_head_of in
# clock_eco.tcl) take one step with it
proc clock_driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver ""
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver $candidate
    }
  }
  return $driver
}

# takes a delay cell out of a clock chain: the loads of its output net move to its input net, which
# loses its wire so that the ECO routes it again; returns that net
proc remove_delay_cell {inst} {
  set upstream [[$inst findITerm A] getNet]
  set downstream [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$downstream getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  [$inst findITerm A] disconnect
  [$inst findITerm X] disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $upstream
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $downstream
  if {[$upstream getWire] ne "NULL"} {
    odb::dbWire_destroy [$upstream getWire]
  }
  return $upstream
}

# the delay cells between a clock pin and the head of its chain (clock_eco.tcl, clock_head_of)
proc chain_delay_cells {iterm head} {
  set cells {}
  for {set depth 0} {$depth < 200} {incr depth} {
    set driver [clock_driver_of $iterm]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[dict exists $::clock_delay_nominal [[$inst getMaster] getName]] && [string match *_dly* [$inst getName]]} {
      lappend cells $inst
    }
    if {$inst eq $head} {
      return $cells
    }
    set iterm [$inst findITerm A]
  }
  error "clock_balance: [[$iterm getInst] getName] is not behind [$head getName]"
}

# the delay cells, largest first
set ::clock_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
# their delay at the slow corner, read from Liberty's cell_rise tables at about 0.1 ns at the input
# and a light load, to the nearest few ten picoseconds: the steps below choose by it and then
# measure what they got
set ::clock_delay_nominal {sg13g2_dlygate4sd3_1 0.65 sg13g2_dlygate4sd2_1 0.38 sg13g2_dlygate4sd1_1 0.28
  sg13g2_buf_2 0.14}

# the delay cell whose nominal delay is nearest need, or "" where none brings the arrival nearer
# (need below half the smallest cell's delay)
proc delay_cell_for {need} {
  set best ""
  set best_error $need
  foreach master $::clock_delay_cells {
    set error [expr {abs($need - [dict get $::clock_delay_nominal $master])}]
    if {$error < $best_error} {
      set best $master
      set best_error $error
    }
  }
  return $best
}

# the clock wire estimate at the top: the platform's set_wire_rc -clock (2.49 ohm and 0.145 fF an um,
# about Metal2) made the top's tree 0.67 ns slower in the estimate than in sign-off's extraction of
# run T1, where long clock wires run on Metal4 and above, and the slice chains 0.27 ns slower; with
# 0.65 ohm and 0.14 fF an um, the estimate of T1's final layout is within 0.021 ns of that extraction
# on average over the 2,864 top registers (standard deviation 0.035 ns) and within 0.044 ns at the
# slice pins
proc set_top_clock_wire_rc {} {
  set_wire_rc -clock -resistance 0.65e-3 -capacitance 0.14e-3
}

# the clock gate (a cell whose master matches *lgcp*) nearest upstream of an instance pin on the
# clock, or "" where the pin hangs on the tree without a gate
proc clock_gate_of {iterm} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [clock_driver_of $iterm]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
      return $inst
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  error "clock_balance: no end upstream of [[$iterm getInst] getName]"
}

# the top registers of a clock by gate: a dict from the gate's name ("" for the registers without
# one) to the list of {arrival instance pin}; SRAMs, blocks and the register groups are left out
proc gated_register_arrivals {clock} {
  set block [ord::get_db_block]
  set branches {}
  foreach {pin arrival} [top_register_arrivals $clock] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set pin_name [get_property $pin lib_pin_name]
    set gate [clock_gate_of [$inst findITerm $pin_name]]
    dict lappend branches [expr {$gate eq "" ? "" : [$gate getName]}] [list $arrival [$inst getName] $pin_name]
  }
  return $branches
}

proc mean_of {entries} {
  set sum 0.0
  foreach entry $entries {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  return [expr {$sum / [llength $entries]}]
}

# the branches behind the clock gates: the tree builder hangs each gate on its tree as a sink and
# builds the gate's own subtree apart, balancing it against the rest only coarsely (run T1, sign-off's
# extraction: branch means from 3.44 to 3.91 ns, the registers without a gate at 3.96 ns). Each
# gate whose registers arrive more than tolerance ahead of the registers without a gate gets delay
# cells ahead of its clock pin, chosen by their nominal delay and measured after each round (refresh
# names the command that updates the timing after an edit)
proc balance_gated_branches {clock tolerance refresh} {
  set added 0
  for {set round 1} {$round <= 6} {incr round} {
    set branches [gated_register_arrivals $clock]
    if {![dict exists $branches ""]} {
      error "clock_balance: no register of $clock without a clock gate"
    }
    set target [mean_of [dict get $branches ""]]
    set inserted 0
    set late 0
    dict for {gate entries} $branches {
      if {$gate eq ""} {
        continue
      }
      set need [expr {$target - [mean_of $entries]}]
      if {$need < -$tolerance} {
        incr late
      }
      if {$need <= $tolerance} {
        continue
      }
      set master [delay_cell_for $need]
      if {$master eq ""} {
        continue
      }
      insert_delay_before [[ord::get_db_block] findInst $gate] $master \
        "gate_[regsub -all {[^A-Za-z0-9]} $gate _]" CLK
      incr inserted
    }
    puts [format "clock_balance: gated branches, round %d: %d gates, target %.3f ns, %d delay cells, %d gates late" \
      $round [expr {[dict size $branches] - 1}] $target $inserted $late]
    if {$inserted == 0} {
      break
    }
    incr added $inserted
    $refresh
  }
  set spread {}
  dict for {gate entries} [gated_register_arrivals $clock] {
    lappend spread [mean_of $entries]
  }
  puts [format "clock_balance: gated branches after %d delay cells: means from %.3f to %.3f ns" $added \
    [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]
}

# adds delay cells ahead of head until the arrival at probe (inst pin) reaches target, within
# tolerance; a cell that overshoots is replaced by the next smaller one
proc delay_to_target {head tag probe target tolerance} {
  lassign $probe probe_inst probe_pin
  set arrival [pin_arrival $probe_inst $probe_pin]
  set cells $::clock_delay_cells
  set added 0
  while {$target - $arrival > $tolerance && [llength $cells] > 0 && $added < 40} {
    set delay [insert_delay_before $head [lindex $cells 0] $tag]
    refresh_timing
    set new_arrival [pin_arrival $probe_inst $probe_pin]
    if {$new_arrival - $target > $tolerance} {
      # too much: take it out again and try the next smaller cell
      set upstream [[$delay findITerm A] getNet]
      set between [[$delay findITerm X] getNet]
      set iterm [$head findITerm A]
      $iterm disconnect
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $between
      $iterm connect $upstream
      refresh_timing
      set cells [lrange $cells 1 end]
      continue
    }
    set head $delay
    set arrival $new_arrival
    incr added
  }
  puts [format "clock_balance: %s at %.3f ns against %.3f ns after %d delay cells" $tag $arrival $target $added]
  return $head
}

# the clock pins of a clock's top registers with their latest arrival, as a flat list of pin and
# arrival: SRAMs, hardened blocks and the register groups left out, and pins without an arrival
proc top_register_arrivals {clock} {
  set pairs {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match RM_IHPSG13_* $ref] || $ref eq "bf_slice" || [is_group_register $pin]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
      lappend pairs $pin $arrival
    }
  }
  return $pairs
}

proc mean_register_arrival {clock} {
  set values [dict values [top_register_arrivals $clock]]
  if {[llength $values] == 0} {
    error "clock_balance: no top register with a clock arrival"
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# a chain of buffers from the port's net towards (to_x, to_y), in database units: up from the port to
# the target's height, then across, one buffer every step and the first just inside the port;
# returns the first buffer, the last net, the number of buffers and the length
proc build_chain {port_net port_x port_y to_x to_y step_dbu buffer tag} {
  set points {}
  set length [expr {abs($to_y - $port_y) + abs($to_x - $port_x)}]
  set count [expr {max(1, int(ceil(double($length) / $step_dbu)))}]
  set vertical [expr {abs($to_y - $port_y)}]
  for {set i 0} {$i < $count} {incr i} {
    set along [expr {$i == 0 ? min(20000, $length) : $i * $step_dbu}]
    if {$along <= $vertical} {
      set x $port_x
      set y [expr {$port_y + ($to_y > $port_y ? $along : -$along)}]
    } else {
      set y $to_y
      set x [expr {$port_x + ($to_x > $port_x ? 1 : -1) * ($along - $vertical)}]
    }
    lappend points [list $x $y]
  }
  set upstream $port_net
  set head {}
  set index 0
  foreach point $points {
    lassign $point x y
    set buf [new_cell $buffer "${tag}_buf$index" $x $y]
    [$buf findITerm A] connect $upstream
    set upstream [new_clock_net "${tag}_net$index"]
    [$buf findITerm X] connect $upstream
    if {$head eq ""} {
      set head $buf
    }
    incr index
  }
  return [list $head $upstream $index $length]
}

# the registers taken off the tree by pre_cts.tcl (::group_clock_pins), in groups of at most 8 by
# position, each group behind a chain of its own from the port, whose head gets delay cells until
# the group's first register arrives at target (the mean arrival of the top's other registers)
proc balance_register_groups {port step buffer target} {
  set block [ord::get_db_block]
  lassign [[$block findBTerm $port] getFirstPinLocation] ok port_x port_y
  # one buffer on the port's net feeds every group chain, so that the port keeps a fanout of 8 at most
  set shared [new_cell $buffer gclk_root $port_x $port_y]
  [$shared findITerm A] connect [clock_port_net $port]
  set port_net [new_clock_net gclk_root_net]
  [$shared findITerm X] connect $port_net
  set step_dbu [expr {int($step * [$block getDbUnitsPerMicron])}]
  set located {}
  foreach name $::group_clock_pins {
    set iterm [[$block findInst $name] findITerm CLK]
    lassign [$iterm getAvgXY] ok x y
    lappend located [list $x $y $name]
  }
  # in order along x, then along y within each run of 8
  set located [lsort -integer -index 0 $located]
  set groups {}
  for {set i 0} {$i < [llength $located]} {incr i 8} {
    lappend groups [lsort -integer -index 1 [lrange $located $i [expr {$i + 7}]]]
  }
  set index 0
  foreach group $groups {
    set sx 0
    set sy 0
    foreach member $group {
      incr sx [lindex $member 0]
      incr sy [lindex $member 1]
    }
    set cx [expr {$sx / [llength $group]}]
    set cy [expr {$sy / [llength $group]}]
    set tag "gclk_$index"
    lassign [build_chain $port_net $port_x $port_y $cx $cy $step_dbu $buffer $tag] head last count length
    foreach member $group {
      [[$block findInst [lindex $member 2]] findITerm CLK] connect $last
    }
    refresh_timing
    set head [delay_to_target $head $tag [list [lindex $group 0 2] CLK] $target 0.03]
    lappend ::group_chain_heads [list $tag $head [lindex $group 0 2]]
    puts [format "clock_balance: %s drives %d registers by %d buffers over %.0f um" $tag [llength $group] $count \
      [expr {$length / 1000.0}]]
    incr index
  }
}

proc balance_block_clocks {port step buffer block_insertion} {
  set block [ord::get_db_block]
  set port_net [clock_port_net $port]
  set bterm [$block findBTerm $port]
  lassign [$bterm getFirstPinLocation] ok port_x port_y
  set step_dbu [expr {int($step * [$block getDbUnitsPerMicron])}]
  # the tree's root: the cells on the port net before any chain is added
  set roots {}
  foreach iterm [$port_net getITerms] {
    lappend roots [$iterm getInst]
  }
  if {[llength $roots] != 1} {
    error "clock_balance: expected one tree root on $port, found [llength $roots]"
  }
  set root [lindex $roots 0]

  # 1. chains
  set chains {}
  foreach entry $::block_clock_pins {
    lassign $entry inst_name net_name
    set iterm [[$block findInst $inst_name] findITerm clk]
    lassign [$iterm getAvgXY] ok pin_x pin_y
    set tag [chain_tag $inst_name]
    lassign [build_chain $port_net $port_x $port_y $pin_x $pin_y $step_dbu $buffer $tag] head upstream index length
    $iterm connect $upstream
    lappend chains $inst_name $head
    puts [format "clock_balance: %s/clk by %d buffers over %.0f um" $inst_name $index [expr {$length / 1000.0}]]
  }
  refresh_timing

  # 2. every block pin to the latest arrival
  set latest 0.0
  foreach {inst_name head} $chains {
    set latest [expr {max($latest, [pin_arrival $inst_name clk])}]
  }
  set heads {}
  foreach {inst_name head} $chains {
    dict set heads $inst_name [delay_to_target $head [chain_tag $inst_name] \
      [list $inst_name clk] $latest 0.03]
  }
  set ::block_chain_heads $heads
  set ::clock_root $root

  # 3. the top's registers at the blocks' pins plus the blocks' insertion
  set pins {}
  foreach {inst_name head} $chains {
    lappend pins [pin_arrival $inst_name clk]
  }
  set block_mean [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]
  set top_mean [mean_register_arrival $port]
  set target [expr {$block_mean + $block_insertion}]
  puts [format "clock_balance: block pins at %.3f ns (+%.3f inside), top registers at %.3f ns" \
    $block_mean $block_insertion $top_mean]
  if {$top_mean < $target} {
    # a probe register: the top register whose arrival is nearest the mean
    set probe [probe_register $port $top_mean]
    set offset [expr {[pin_arrival {*}$probe] - $top_mean}]
    set ::clock_root [delay_to_target $root clk_root $probe [expr {$target + $offset}] 0.03]
  } else {
    set shift [expr {$top_mean - $target}]
    foreach {inst_name head} $chains {
      dict set ::block_chain_heads $inst_name [delay_to_target [dict get $heads $inst_name] \
        "[chain_tag $inst_name]_all" [list $inst_name clk] \
        [expr {[pin_arrival $inst_name clk] + $shift}] 0.03]
    }
  }
  report_block_clocks $port $block_insertion
}

proc probe_register {clock arrival} {
  set best {}
  foreach {pin value} [top_register_arrivals $clock] {
    set distance [expr {abs($value - $arrival)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [get_full_name [get_cells -of_objects $pin]] [get_name $pin]]
    }
  }
  return [lrange $best 1 2]
}

proc report_block_clocks {clock block_insertion} {
  set top_mean [mean_register_arrival $clock]
  foreach entry $::block_clock_pins {
    lassign $entry inst_name
    set arrival [pin_arrival $inst_name clk]
    puts [format "block clock: %s/clk at %.3f ns, its registers at about %.3f ns, top registers' mean %.3f ns" \
      $inst_name $arrival [expr {$arrival + $block_insertion}] $top_mean]
  }
}

# the tree builder joins the port to its root by a long wire with few repeaters (wire* cells), whose
# delay hardly changes from the slow corner to the fast one while the slice chains' does: the top's
# registers then arrived relatively late at the fast corner and slice-to-top links missed hold. The
# repeaters go, and a chain of buffers one every step, like the slice chains, takes their place.
proc rebuild_root_trunk {port step buffer} {
  set block [ord::get_db_block]
  set port_net [clock_port_net $port]
  set removed 0
  while {1} {
    set sinks {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] == 0} {
      error "clock_balance: no cell on the $port net"
    }
    if {[llength $sinks] != 1} {
      break
    }
    set inst [[lindex $sinks 0] getInst]
    if {![string match wire* [$inst getName]]} {
      break
    }
    set out_net [[$inst findITerm X] getNet]
    set moved {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend moved $iterm
      }
    }
    [lindex $sinks 0] disconnect
    [$inst findITerm X] disconnect
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $port_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    incr removed
  }
  # the chain ends at the centre of the cells that the repeaters fed
  set sx 0
  set sy 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] ok x y
    incr sx $x
    incr sy $y
  }
  set root_x [expr {$sx / [llength $sinks]}]
  set root_y [expr {$sy / [llength $sinks]}]
  lassign [[$block findBTerm $port] getFirstPinLocation] ok port_x port_y
  set step_dbu [expr {int($step * [$block getDbUnitsPerMicron])}]
  foreach iterm $sinks {
    $iterm disconnect
  }
  lassign [build_chain $port_net $port_x $port_y $root_x $root_y $step_dbu $buffer rclk] head last count length
  foreach iterm $sinks {
    $iterm connect $last
  }
  refresh_timing
  puts [format "clock_balance: %d repeaters between the port and %d tree cells replaced by %d buffers over %.0f um" \
    $removed [llength $sinks] $count [expr {$length / 1000.0}]]
}

# the top's clock work after the tree: slice chains, register groups, then a last pass that adds
# delay only, since each step moves the arrivals that the earlier ones met (legalization, loads):
# the slice pins to the latest of them, the tree's root to the slice pins plus the slice insertion,
# and every register group to the top registers' mean
proc balance_top_clocks {} {
  set handle [open $::env(BLOCK_INSERTION_FILE)]
  set line [gets $handle]
  close $handle
  if {![regexp {^mean_register_arrival ([0-9.]+) } $line -> insertion] || $insertion <= 0} {
    error "clock_balance: no block insertion in $::env(BLOCK_INSERTION_FILE): $line"
  }
  set ::block_insertion $insertion
  set port $::env(BLOCK_CLOCK_PORT)
  set ::group_chain_heads {}
  set_top_clock_wire_rc
  estimate_parasitics -placement
  rebuild_root_trunk $port $::env(BLOCK_CLOCK_STEP) $::env(BLOCK_CLOCK_BUFFER)
  balance_gated_branches $port 0.05 refresh_timing
  balance_block_clocks $port $::env(BLOCK_CLOCK_STEP) $::env(BLOCK_CLOCK_BUFFER) $insertion
  if {[info exists ::group_clock_pins] && [llength $::group_clock_pins] > 0} {
    balance_register_groups $port $::env(BLOCK_CLOCK_STEP) $::env(BLOCK_CLOCK_BUFFER) [mean_register_arrival $port]
  }
  refresh_timing
  set latest 0.0
  dict for {inst_name head} $::block_chain_heads {
    set latest [expr {max($latest, [pin_arrival $inst_name clk])}]
  }
  dict for {inst_name head} $::block_chain_heads {
    dict set ::block_chain_heads $inst_name [delay_to_target $head \
      "[chain_tag $inst_name]_last" [list $inst_name clk] $latest 0.03]
  }
  set top_mean [mean_register_arrival $port]
  set target [expr {$latest + $insertion}]
  if {$top_mean < $target - 0.03} {
    set probe [probe_register $port $top_mean]
    set offset [expr {[pin_arrival {*}$probe] - $top_mean}]
    set ::clock_root [delay_to_target $::clock_root clk_root_last $probe [expr {$target + $offset}] 0.03]
  }
  set top_mean [mean_register_arrival $port]
  foreach entry $::group_chain_heads {
    lassign $entry tag head probe
    delay_to_target $head ${tag}_last [list $probe CLK] $top_mean 0.03
  }
  report_block_clocks $port $insertion
}
