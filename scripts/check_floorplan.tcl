# runs in the level's ORFS environment (make run) against flow/DESIGN_NAME/floorplan_targets.tcl
source $::env(FIGEAC_ROOT)/flow/common/scan.tcl

set design $::env(DESIGN_NAME)
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set targets_file [expr {[info exists ::env(CHECK_TARGETS)] ? $::env(CHECK_TARGETS) \
  : "$::env(FIGEAC_ROOT)/flow/$design/floorplan_targets.tcl"}]
read_db $odb_file
source $targets_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc verdict {ok item detail} {
  puts [format "%s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc find_instance {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "$pattern matches [llength $found] macros"
  }
  return [lindex $found 0]
}

proc left {pattern} { return [um [[[find_instance $pattern] getBBox] xMin]] }
proc right {pattern} { return [um [[[find_instance $pattern] getBBox] xMax]] }
proc bottom {pattern} { return [um [[[find_instance $pattern] getBBox] yMin]] }
proc top {pattern} { return [um [[[find_instance $pattern] getBBox] yMax]] }

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}

proc covers {box x0 y0 x1 y1} {
  return [expr {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1}]
}

# non-buffer loads reached from a net, and the non-buffer source that drives it
proc loads_through_buffers {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
    foreach iterm [net_loads $current] {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set next [[output_iterm $inst] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc source_through_buffers {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $driver
    }
    set net [[input_iterm [$driver getInst]] getNet]
  }
  return NULL
}

proc object_name {object} {
  if {$object eq "NULL"} {
    return "nothing"
  }
  if {[string match *dbBTerm* $object]} {
    return "port [$object getName]"
  }
  return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

# utilization: cells and macros over the core, as the placement report counts it
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set detail [format "%.1f%% of the core (cells %.0f um2, macros %.0f um2, core %.0f um2, rows %.0f um2)" \
  $utilization $cell_area $macro_area $core_area $row_area]
if {$utilization_target ne "none"} {
  verdict [expr {$utilization <= $utilization_target}] utilization "$detail, target $utilization_target% at most"
} else {
  verdict 1 utilization "$detail, no target at this level"
}

# macros: orientation, fixed, and the core edges they sit on
foreach target $macro_targets {
  lassign $target pattern orient edges
  if {[catch {find_instance $pattern} inst]} {
    verdict 0 macro "$pattern: $inst"
    continue
  }
  set box [$inst getBBox]
  set problems {}
  if {[$inst getOrient] ne $orient} {
    lappend problems "orientation [$inst getOrient], not $orient"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  set tolerance [ord::microns_to_dbu 5.0]
  foreach edge $edges {
    set gap [dict get [list \
      south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}] \
      west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}]] $edge]
    if {$gap > $tolerance} {
      lappend problems [format "%.2f um off the %s edge" [um $gap] $edge]
    }
  }
  verdict [expr {[llength $problems] == 0}] macro "[$inst getName] $orient [join $edges /] [join $problems {; }]"
}

# pins: edge and position by interface
set claimed {}
foreach target $pin_targets {
  lassign $target patterns edge condition meaning
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[dict exists $claimed $name]} {
      continue
    }
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    dict set claimed $name 1
    incr count
    set pins [$bterm getBPins]
    if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
      lappend wrong "$name unplaced"
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set side [expr {[$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" \
      : [$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : "inside"}]
    if {$side ne $edge || ![expr $condition]} {
      lappend wrong [format "%s on %s at %.1f %.1f" $name $side $x $y]
    }
  }
  verdict [expr {$count > 0 && [llength $wrong] == 0}] pins \
    "$count pins of {$patterns} on the $edge edge, $meaning [lrange $wrong 0 5]"
}
set unchecked {}
foreach bterm [$block getBTerms] {
  if {![dict exists $claimed [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
    lappend unchecked [$bterm getName]
  }
}
verdict [expr {[llength $unchecked] == 0}] pins "[llength $unchecked] ports without a target [lrange $unchecked 0 5]"

# keep-outs
if {[info exists notch]} {
  lassign $notch notch_x notch_y
  set x0 [expr {[$die xMin] + $notch_x * [$die dx]}]
  set y0 [expr {[$die yMin] + $notch_y * [$die dy]}]
  set x1 [$die xMax]
  set y1 [$die yMax]
  set placement_blocked 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [$blockage getBBox] $x0 $y0 $x1 $y1]} {
      set placement_blocked 1
    }
  }
  verdict $placement_blocked notch [format "placement blockage over x > %.1f, y > %.1f" [um $x0] [um $y0]]
  set open_layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} {
      continue
    }
    set blocked 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq $layer && [covers $box $x0 $y0 $x1 $y1]} {
        set blocked 1
      }
    }
    if {!$blocked} {
      lappend open_layers [$layer getName]
    }
  }
  verdict [expr {[llength $open_layers] == 0}] notch "routing obstructions on every layer, open: $open_layers"
  set intruders {}
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $x0 $y0 $x1 $y1]} {
      lappend intruders "row [$row getName]"
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
      lappend intruders [$inst getName]
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[overlaps $wire $x0 $y0 $x1 $y1]} {
          lappend intruders "supply [$net getName]"
          break
        }
      }
    }
  }
  verdict [expr {[llength $intruders] == 0}] notch "rows, cells and supply wires inside: [lrange [lsort -unique $intruders] 0 5]"
} else {
  set halo [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
  set crowded {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach row [$block getRows] {
      if {[overlaps [$row getBBox] [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
        [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]]} {
        lappend crowded "[$row getName] near [$inst getName]"
      }
    }
  }
  verdict [expr {[llength $crowded] == 0}] keepout "rows kept $::env(MACRO_ROWS_HALO_X) um from every macro [lrange $crowded 0 3]"
}

if {[info exists channel_targets]} {
  foreach target $channel_targets {
    lassign $target first second axis
    set width [expr {$axis eq "x" ? [left $second] - [right $first] : [bottom $second] - [top $first]}]
    verdict [expr {$width <= $channel_limit && $width > 0}] channel \
      [format "%s to %s: %.1f um, limit %.1f" $first $second $width $channel_limit]
  }
}

# scan: each chain traced from its scan_in port to its scan_out port
set scan_flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    dict set scan_flops $inst 0
  }
}
set chained 0
foreach {clock bits} $scan_targets {
  foreach bit $bits {
    set net [port_net "scan_in\[$bit\]"]
    set members {}
    set problem ""
    set reached_out 0
    while {$problem eq "" && !$reached_out} {
      set next {}
      foreach load [expr {$net eq "NULL" ? {} : [loads_through_buffers $net]}] {
        if {[string match *dbBTerm* $load]} {
          if {[$load getName] eq "scan_out\[$bit\]"} {
            set reached_out 1
          }
        } elseif {[[$load getMTerm] getName] eq "SCD"} {
          lappend next [$load getInst]
        }
      }
      if {$reached_out} {
        break
      }
      if {[llength $next] != 1} {
        set problem "[llength $next] scan inputs after [llength $members] registers"
        break
      }
      set inst [lindex $next 0]
      if {![dict exists $scan_flops $inst] || [dict get $scan_flops $inst]} {
        set problem "[$inst getName] reached twice or not a scan register"
        break
      }
      dict set scan_flops $inst 1
      lappend members $inst
      if {[clock_root $inst] ne $clock} {
        set problem "[$inst getName] on [clock_root $inst], not $clock"
      }
      set scan_enable [source_through_buffers [[$inst findITerm SCE] getNet]]
      if {$scan_enable eq "NULL" || ![string match *dbBTerm* $scan_enable] || [$scan_enable getName] ne "scan_en"} {
        set problem "[$inst getName] SCE from [object_name $scan_enable]"
      }
      set net [[$inst findITerm Q] getNet]
    }
    if {$problem eq "" && [llength $members] > 0 && [is_first_stage [lindex $members end]]} {
      set problem "ends on a synchronizer first stage [[lindex $members end] getName]"
    }
    incr chained [llength $members]
    verdict [expr {$problem eq "" && [llength $members] > 0}] scan \
      "chain $bit on $clock: [llength $members] registers $problem"
  }
}
set loose [expr {[dict size $scan_flops] - $chained}]
verdict [expr {$loose == 0}] scan "[dict size $scan_flops] scan registers, $loose on no chain"

if {[info exists slice_chains]} {
  foreach {instance first_bit} $slice_chains {
    set slice [find_instance $instance]
    for {set chain 0} {$chain < 4} {incr chain} {
      set bit [expr {$first_bit + $chain}]
      set in_flop [source_through_buffers [[$slice findITerm "scan_in\[$chain\]"] getNet]]
      set in_port [expr {$in_flop eq "NULL" || [string match *dbBTerm* $in_flop] ? "NULL" \
        : [source_through_buffers [[[$in_flop getInst] findITerm D] getNet]]}]
      set out_loads [loads_through_buffers [[$slice findITerm "scan_out\[$chain\]"] getNet]]
      set out_ok 0
      foreach load $out_loads {
        if {![string match *dbBTerm* $load] && [[$load getMTerm] getName] eq "D"} {
          foreach port [loads_through_buffers [[[$load getInst] findITerm Q] getNet]] {
            if {[string match *dbBTerm* $port] && [$port getName] eq "scan_out\[$bit\]"} {
              set out_ok 1
            }
          }
        }
      }
      set in_ok [expr {$in_port ne "NULL" && [string match *dbBTerm* $in_port] && [$in_port getName] eq "scan_in\[$bit\]"}]
      verdict [expr {$in_ok && $out_ok}] scan "$instance chain $chain through retiming registers to bit $bit (in $in_ok, out $out_ok)"
    }
  }
}

# routing layers
set max_layer $::env(MAX_ROUTING_LAYER)
verdict [expr {$max_layer eq $max_signal_layer}] routing "MAX_ROUTING_LAYER $max_layer, target $max_signal_layer"
set top_level [[$tech findLayer $max_signal_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level && [$bterm getSigType] ni {POWER GROUND}} {
        lappend high "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > $top_level} {
      lappend high "[$net getName] routed on [[$guide getLayer] getName]"
      break
    }
  }
}
verdict [expr {[llength $high] == 0}] routing "signal pins and route guides above $max_signal_layer: [lrange $high 0 5]"

if {$failures > 0} {
  puts "check_floorplan $design: $failures failed"
  exit 1
}
puts "check_floorplan $design: all passed"
