# procedures run on the built clock tree in the clock tree step's post hook (post_cts.tcl)

# IHP's Liberty limits every output to a fanout of 8, the tree's included. The tree builder leaves
# a few small gated branches on one buffer with more sinks: such a buffer gets clones of the same
# cell on the same input net, each taking at most 8 of the sinks nearest to it, so that no sink
# gains a level. Cloning adds loads to the net above, which is split in its turn.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  for {set round 0} {$round < 6} {incr round} {
    set changed 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver {}
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {[$iterm isInputSignal]} {
          lappend sinks $iterm
        }
      }
      set count [expr {[llength $sinks] + [llength [$net getBTerms]]}]
      if {$count <= $limit || $driver eq ""} {
        continue
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      set input {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend input $iterm
        }
      }
      if {[llength $input] != 1 || [llength [$net getBTerms]] > 0} {
        puts "split_clock_fanout: [$net getName] has $count sinks behind [$inst getName] ([$master getName]), which is no buffer: left"
        continue
      }
      set input_net [[lindex $input 0] getNet]
      set input_name [[[lindex $input 0] getMTerm] getName]
      set output_name [[$driver getMTerm] getName]
      # sinks in order along x, then in groups of at most limit
      set located {}
      foreach iterm $sinks {
        lassign [$iterm getAvgXY] ok x y
        lappend located [list $x $y $iterm]
      }
      set located [lsort -integer -index 0 $located]
      set groups [expr {([llength $located] + $limit - 1) / $limit}]
      set size [expr {([llength $located] + $groups - 1) / $groups}]
      puts "split_clock_fanout: [$net getName] has $count sinks behind [$inst getName]; [expr {$groups - 1}] clones"
      for {set g 1} {$g < $groups} {incr g} {
        set members [lrange $located [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
        set name "[$inst getName]_split$g"
        set clone [odb::dbInst_create $block $master $name]
        set clone_net [odb::dbNet_create $block "[$net getName]_split$g"]
        $clone_net setSigType CLOCK
        [$clone findITerm $input_name] connect $input_net
        [$clone findITerm $output_name] connect $clone_net
        set sx 0
        set sy 0
        foreach member $members {
          lassign $member x y iterm
          $iterm disconnect
          $iterm connect $clone_net
          incr sx $x
          incr sy $y
        }
        $clone setLocation [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]
        $clone setPlacementStatus PLACED
      }
      set changed 1
    }
    if {!$changed} {
      return
    }
  }
  error "split_clock_fanout: clock fanout still over $limit after 6 rounds"
}

# the registers that take a macro's read data: the endpoints of the timing paths from its read data
# pins, found while the macro is still clocked (pre_cts.tcl)
proc read_registers {inst_name} {
  set registers {}
  foreach path [find_timing_paths -from [get_pins $inst_name/A_DOUT*] -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set cell [get_cells -of_objects [get_property $path endpoint]]
    if {![string match RM_IHPSG13_* [get_property $cell ref_name]]} {
      dict set registers [get_full_name $cell] 1
    }
  }
  return [dict keys $registers]
}

# clock arrival (latest over the corners loaded) at the clock pins of the named registers
proc read_register_arrivals {registers} {
  set arrivals {}
  foreach name $registers {
    foreach clock_pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
      if {[get_property $clock_pin is_clock]} {
        lappend arrivals [get_property $clock_pin arrival_max_rise]
      }
    }
  }
  return $arrivals
}

proc is_buffer_cell {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# the nets of a clock tree from its root net through buffers and delay cells, up to the clock gates,
# registers and macros
proc ungated_tree_nets {root} {
  if {$root eq "NULL"} {
    error "ungated_tree_nets: no such net"
  }
  set nets [list $root]
  set seen [dict create [$root getName] 1]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![is_buffer_cell $inst]} {
        continue
      }
      set output [$inst findITerm X]
      if {$output eq "NULL" || [$output getNet] eq "NULL" || [dict exists $seen [[$output getNet] getName]]} {
        continue
      }
      dict set seen [[$output getNet] getName] 1
      lappend nets [$output getNet]
    }
  }
  return $nets
}

# each pin taken off the tree by pre_cts.tcl is driven by a buffer of its own, fed from the tree
# buffer whose output arrives about offset + 0.15 ns ahead of the registers that take the macro's
# read data (0.15 ns for the new buffer and its wire), the nearest such buffer to the pin
proc tap_early_clocks {offset buffer} {
  set block [ord::get_db_block]
  foreach entry $::early_clock_pins {
    lassign $entry inst_name net_name registers
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm A_CLK]
    # the mean clock arrival of the registers fed by the read data
    set arrivals [read_register_arrivals $registers]
    if {[llength $arrivals] == 0} {
      error "tap_early_clocks: no register takes the read data of $inst_name"
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set target [expr {$mean - $offset}]
    lassign [$iterm getAvgXY] ok px py
    # candidate taps: outputs of the tree's buffers on the macro's own clock, ahead of any clock gate;
    # taken by name from all clock nets, a buffer of another clock or of a gated branch could serve
    # (run C9: the top's frame_buf SRAM on a pclk gate's branch)
    set best {}
    foreach tree_net [ungated_tree_nets [$block findNet $net_name]] {
      set driver {}
      foreach candidate [$tree_net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} {
        continue
      }
      set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival > $target - 0.15 || $arrival < $target - 0.45} {
        continue
      }
      lassign [$driver getAvgXY] ok dx dy
      set distance [expr {abs($dx - $px) + abs($dy - $py)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $tree_net $driver $arrival]
      }
    }
    if {$best eq ""} {
      error "tap_early_clocks: no tree buffer arrives between [expr {$target - 0.45}] and [expr {$target - 0.15}] ns for $inst_name"
    }
    lassign $best distance tree_net driver arrival
    set master [[ord::get_db] findMaster $buffer]
    set tap [odb::dbInst_create $block $master "early_clk_[regsub -all {[^A-Za-z0-9]} $inst_name _]"]
    set tap_net [odb::dbNet_create $block "early_clk_net_[regsub -all {[^A-Za-z0-9]} $inst_name _]"]
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect $tree_net
    [$tap findITerm X] connect $tap_net
    $iterm connect $tap_net
    # beside the tap, so that the long wire is the new buffer's alone
    lassign [$driver getAvgXY] ok dx dy
    $tap setLocation $dx $dy
    $tap setPlacementStatus PLACED
    puts [format "tap_early_clocks: %s from %s (arrival %.3f ns, %.0f um away); registers' mean %.3f ns, target %.3f ns" \
      $inst_name [[$driver getInst] getName] $arrival [expr {$distance / 1000.0}] $mean $target]
  }
}

# the offset that each tapped macro got, at every corner loaded
proc report_early_clocks {} {
  foreach entry $::early_clock_pins {
    lassign $entry inst_name net_name registers
    set arrivals [read_register_arrivals $registers]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set own [get_property [get_pins $inst_name/A_CLK] arrival_max_rise]
    puts [format "early clock: %s A_CLK at %.3f ns, its read registers' mean %.3f ns, offset %.3f ns" \
      $inst_name $own $mean [expr {$mean - $own}]]
  }
}

# register skew at the slow corner: every register whose clock arrives more than target ahead of the
# latest one gets a buffer ahead of its clock pin, one buffer for the early pins of each net, for at
# most three rounds; SRAMs and hardened blocks are left as they are
proc trim_clock_skew {target} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= 3} {incr round} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
      set ref [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match RM_IHPSG13_* $ref] || ![string match sg13g2_* $ref]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
        lappend arrivals [list $arrival $pin]
      }
    }
    set latest [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 0}]]
    set early {}
    foreach entry $arrivals {
      lassign $entry arrival pin
      if {$arrival < $latest - $target} {
        dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
    puts [format "trim_clock_skew: round %d, latest arrival %.3f ns, %d nets with early registers" \
      $round $latest [dict size $early]]
    if {[dict size $early] == 0} {
      return
    }
    set index 0
    dict for {net pins} $early {
      set first [lindex $pins 0]
      set inst [sta::sta_to_db_inst [get_cells -of_objects $first]]
      incr ::trim_clock_skew_count
      # insert_buffer appends a number to the names that it is given and returns the new instance
      set created [insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets $net] -load_pins $pins \
        -location [list [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] yMin]]] \
        -buffer_name skew_buf$::trim_clock_skew_count -net_name skew_net$::trim_clock_skew_count]
      set buffer [sta::sta_to_db_inst $created]
      [[$buffer findITerm X] getNet] setSigType CLOCK
      puts "trim_clock_skew: [llength $pins] register(s) on $net behind [$buffer getName]"
    }
    detailed_placement
    if {[info exists ::env(ECO_SPEF_DIR)]} {
      # the new nets have no extraction: estimate them from placement
      estimate_parasitics -placement
      read_signoff_spef
    } else {
      estimate_parasitics -placement
    }
  }
}
set ::trim_clock_skew_count 0
