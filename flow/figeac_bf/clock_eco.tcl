# the top's clock balance on sign-off's extraction, sourced by eco.tcl (ECO_CLOCK_TCL) after its
# design repair and before its timing repair. The tree step balanced on placement estimates; here
# the same three steps are measured again on sign-off's own extraction of the routed top and
# mended at the heads of whole branches, which the ECO then places and routes with its other edits:
# 1. the branches behind the clock gates to the registers without a gate, by delay cells ahead of
#    the gates (clock_balance.tcl);
# 2. the four slice clock pins to the latest of them, and the top's registers against the slice
#    pins plus the slices' mean insertion: delay cells at the head of the tree's trunk if the top's
#    registers are early, at the heads of the slice chains if the slices are;
# 3. each group of retiming registers to the mean of the top's registers, by a delay cell at the
#    head of its chain, or by taking one of its chain's delay cells out if the group is late;
# then clock nets with a clock pin over the slew bound get copies of their driver (at the end).
# Step 1 is taken for both clocks of the top, clk and pclk (APB); steps 2 and 3 concern clk alone.
# Nets that the ECO added or whose pins it changed are estimated from placement with the top's clock
# wire estimate (set_top_clock_wire_rc), every other net keeps sign-off's extraction
# (eco_parasitics.tcl, which replaces eco.tcl's reading of the extraction from here on, for the
# timing repair after this script too).
source [file join $::env(FIGEAC_ROOT) flow common clock_balance.tcl]
source [file join $::env(FIGEAC_ROOT) flow common eco_parasitics.tcl]
set_top_clock_wire_rc

set ::eco_clock_tolerance 0.05
set ::eco_clock_port $::env(BLOCK_CLOCK_PORT)

proc eco_clock_refresh {} {
  detailed_placement
  estimate_parasitics -placement
  read_signoff_spef
}

# eco.tcl holds every unchanged cell in place while it legalizes, in this script's legalizations
# (eco_clock_refresh, clock_balance.tcl) as in its own: only added, resized and moved cells move

# the cell at the head of the chain that feeds iterm: the first cell upstream whose input pin A is
# on stop_net
proc clock_head_of {iterm stop_net} {
  for {set depth 0} {$depth < 200} {incr depth} {
    set driver [clock_driver_of $iterm]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      break
    }
    if {[$input getNet] eq $stop_net} {
      return $inst
    }
    set iterm $input
  }
  error "clock_eco: no cell on [$stop_net getName] upstream of [[$iterm getInst] getName]"
}

# the retiming registers that pre_cts.tcl took off the tree builder, found again by their names
set ::group_clock_pins {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  # registers only, as in pre_cts.tcl: repair gives other cells names that match
  if {[$inst findITerm CLK] eq "NULL"} {
    continue
  }
  foreach pattern $::env(GROUP_CLOCK_REGISTERS) {
    if {[string match $pattern [$inst getName]]} {
      lappend ::group_clock_pins [$inst getName]
      break
    }
  }
}
puts "clock_eco: [llength $::group_clock_pins] retiming registers"

# the nets that eco.tcl's design repair added, estimated before any measurement
estimate_parasitics -placement
read_signoff_spef

# 1. gated branches, of both clocks: on run C11's routed top the pclk registers behind the gate of
# u_apb_regs.frames arrived at 2.46 ns and those without a gate at 2.86 to 3.17 ns (spread 0.710 ns,
# against the flat skew limit of 0.7 ns)
foreach clock [list $::eco_clock_port pclk] {
  balance_gated_branches $clock $::eco_clock_tolerance eco_clock_refresh
}

# 2. slice pins and the top's registers
set handle [open $::env(BLOCK_INSERTION_FILE)]
set line [gets $handle]
close $handle
if {![regexp {^mean_register_arrival ([0-9.]+) } $line -> insertion] || $insertion <= 0} {
  error "clock_eco: no block insertion in $::env(BLOCK_INSERTION_FILE): $line"
}
set port_net [clock_port_net $::eco_clock_port]
set slices {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $::env(BLOCK_CLOCK_MASTERS) [[$inst getMaster] getName]] >= 0} {
    lappend slices [$inst getName]
  }
}
if {[llength $slices] == 0} {
  error "clock_eco: no instance of $::env(BLOCK_CLOCK_MASTERS)"
}
# the trunk of the tree: the head of the chain that feeds the registers without a clock gate
set free [dict get [gated_register_arrivals $::eco_clock_port] ""]
lassign [lindex $free 0] arrival free_inst free_pin
set trunk_head [clock_head_of [[$block findInst $free_inst] findITerm $free_pin] $port_net]
puts "clock_eco: trunk head [$trunk_head getName], slices [join $slices {, }], insertion $insertion ns"
for {set round 1} {$round <= 6} {incr round} {
  set pins {}
  foreach name $slices {
    dict set pins $name [pin_arrival $name clk]
  }
  set latest [tcl::mathfunc::max {*}[dict values $pins]]
  set top_mean [mean_register_arrival $::eco_clock_port]
  set inserted 0
  # the top's registers ahead of the slices' registers: delay at the trunk's head
  set need [expr {$latest + $insertion - $top_mean}]
  set master [delay_cell_for $need]
  if {$need > $::eco_clock_tolerance && $master ne ""} {
    set trunk_head [insert_delay_before $trunk_head $master clk_eco_trunk]
    incr inserted
  }
  # each slice pin to the latest pin, or to the top's registers less the insertion if those are later
  set target [expr {max($latest, $top_mean - $insertion)}]
  dict for {name arrival} $pins {
    set need [expr {$target - $arrival}]
    set master [delay_cell_for $need]
    if {$need > $::eco_clock_tolerance && $master ne ""} {
      set head [clock_head_of [[$block findInst $name] findITerm clk] $port_net]
      insert_delay_before $head $master "[chain_tag $name]_eco"
      incr inserted
    }
  }
  puts [format "clock_eco: slices, round %d: pins %.3f to %.3f ns, top registers' mean %.3f ns, %d delay cells" \
    $round [tcl::mathfunc::min {*}[dict values $pins]] $latest $top_mean $inserted]
  if {$inserted == 0} {
    break
  }
  eco_clock_refresh
}
set top_mean [mean_register_arrival $::eco_clock_port]
foreach name $slices {
  set arrival [pin_arrival $name clk]
  puts [format "clock_eco: %s/clk at %.3f ns, its registers at about %.3f ns, top registers' mean %.3f ns" \
    $name $arrival [expr {$arrival + $insertion}] $top_mean]
}

# 3. retiming register groups: each chain hangs on the net of the buffer gclk_root
set group_net [[[$block findInst gclk_root] findITerm X] getNet]
for {set round 1} {$round <= 6} {incr round} {
  set top_mean [mean_register_arrival $::eco_clock_port]
  set groups {}
  set first {}
  foreach name $::group_clock_pins {
    set head [clock_head_of [[$block findInst $name] findITerm CLK] $group_net]
    dict lappend groups [$head getName] [pin_arrival $name CLK]
    if {![dict exists $first [$head getName]]} {
      dict set first [$head getName] $name
    }
  }
  set inserted 0
  set removed 0
  set late 0
  dict for {head arrivals} $groups {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set need [expr {$top_mean - $mean}]
    set master [delay_cell_for $need]
    if {$need > $::eco_clock_tolerance && $master ne ""} {
      insert_delay_before [$block findInst $head] $master "[regsub -all {[^A-Za-z0-9]} $head _]_eco"
      incr inserted
    } elseif {$need < -$::eco_clock_tolerance} {
      # a late group loses the delay cell of its chain whose delay is nearest the excess, if any
      # brings it nearer
      set best ""
      set best_error [expr {-$need}]
      foreach cell [chain_delay_cells [[$block findInst [dict get $first $head]] findITerm CLK] [$block findInst $head]] {
        set error [expr {abs(-$need - [dict get $::clock_delay_nominal [[$cell getMaster] getName]])}]
        if {$error < $best_error} {
          set best $cell
          set best_error $error
        }
      }
      if {$best ne ""} {
        puts "clock_eco: [$best getName] taken out of the chain [dict get $first $head] hangs on"
        remove_delay_cell $best
        incr removed
      } else {
        incr late
      }
    }
  }
  puts [format "clock_eco: register groups, round %d: %d groups, top registers' mean %.3f ns, %d delay cells in, %d out, %d late" \
    $round [dict size $groups] $top_mean $inserted $removed $late]
  if {$inserted == 0 && $removed == 0} {
    break
  }
  eco_clock_refresh
}

# the spread that is left, by kind
set branches [gated_register_arrivals $::eco_clock_port]
set all {}
dict for {gate entries} $branches {
  foreach entry $entries {
    lappend all [lindex $entry 0]
  }
}
puts [format "clock_eco: top registers from %.3f to %.3f ns, mean %.3f ns" [tcl::mathfunc::min {*}$all] \
  [tcl::mathfunc::max {*}$all] [mean_register_arrival $::eco_clock_port]]
set group_arrivals [lmap name $::group_clock_pins {pin_arrival $name CLK}]
puts [format "clock_eco: retiming registers from %.3f to %.3f ns" [tcl::mathfunc::min {*}$group_arrivals] \
  [tcl::mathfunc::max {*}$group_arrivals]]

# clock-pin slew: sign-off allows 150 ps at the typical corner at the clock pins of registers, gates
# and macros, about 186 ps at the slow one (run T1: 163.7 ps typical and 202 ps slow at the same
# pin). A net with such a pin over 160 ps at the slow corner (rise or fall) has its loads grouped by
# place (each group within 150 um of its first load, the loads taken from the driver outwards): the
# group nearest the driver stays, and every other group gets a copy of the driver at its centre,
# fed from the driver's input net. Where even the nearest group lies more than 150 um from the
# driver, it gets a copy too and the driver goes. The tree's drivers are sg13g2_buf_16 already, and
# on T1 the loads of one such net lay 1.2 mm apart, so that halving the net left a long wire (trial
# 2 on T1's database: 213 ps at the slow corner after halving). Nets are found by their clock pins.
set slow_limit 0.160
set group_reach [expr {150 * [$block getDbUnitsPerMicron]}]
set copies 0
set removed_drivers 0
set left {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set worst 0.0
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    lappend loads $iterm
    if {[[$iterm getMTerm] getName] ni {CLK A_CLK clk}} {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew ne "INF" && $slew > $worst} {
      set worst $slew
    }
  }
  if {$worst <= $slow_limit || $driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {![string match sg13g2_buf_* [$master getName]] || [$net getBTerms] ne ""} {
    lappend left [format "%s (%s, %.0f ps)" [$net getName] [$master getName] [expr {$worst * 1000}]]
    continue
  }
  lassign [$driver getAvgXY] ok dx dy
  set by_distance {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] ok x y
    lappend by_distance [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
  }
  set by_distance [lsort -integer -index 0 $by_distance]
  set nearest [lindex $by_distance 0 0]
  set groups {}
  while {[llength $by_distance] > 0} {
    lassign [lindex $by_distance 0] distance first fx fy
    set group {}
    set rest {}
    foreach entry $by_distance {
      if {abs([lindex $entry 2] - $fx) + abs([lindex $entry 3] - $fy) <= $group_reach} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    lappend groups $group
    set by_distance $rest
  }
  # the nearest group stays on the driver where it lies within reach of it
  set keep [expr {$nearest <= $group_reach}]
  if {$keep && [llength $groups] < 2} {
    lappend left [format "%s (%s, %.0f ps, loads within 150 um)" [$net getName] [$master getName] [expr {$worst * 1000}]]
    continue
  }
  foreach group [lrange $groups $keep end] {
    set sx 0
    set sy 0
    foreach entry $group {
      incr sx [lindex $entry 2]
      incr sy [lindex $entry 3]
    }
    incr copies
    set copy [odb::dbInst_create $block $master "clk_eco_copy$copies"]
    set copy_net [odb::dbNet_create $block "clk_eco_copy_net$copies"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm X] connect $copy_net
    foreach entry $group {
      [lindex $entry 1] disconnect
      [lindex $entry 1] connect $copy_net
    }
    $copy setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
    $copy setPlacementStatus PLACED
  }
  # the net keeps only its nearest group, or nothing: its wire goes, and the ECO routes it again
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set net_name [$net getName]
  set driver_name [$inst getName]
  if {!$keep} {
    # every load is on a copy now: the driver and its net go; the copies' input net, whose wire
    # led to the driver, is routed again
    set input_net [[$inst findITerm A] getNet]
    if {[$input_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$input_net getWire]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed_drivers
  }
  puts [format "clock_eco: %s (%.0f ps at the slow corner): %d loads in %d groups, %d copies of %s%s" $net_name \
    [expr {$worst * 1000}] [llength $loads] [llength $groups] [expr {[llength $groups] - $keep}] $driver_name \
    [expr {$keep ? "" : [format ", which goes (nearest load %.0f um away)" [ord::dbu_to_microns $nearest]]}]]
}
# the copies hang on their drivers' input nets, which can then drive more than the fanout limit of 8
# (run C9: 10 copies on one net): those nets are split as in the tree step (clock_taps.tcl), and every
# clock net whose loads changed loses its wire
proc eco_clock_loads {} {
  set loads {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set ids {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend ids [$iterm getId]
      }
    }
    dict set loads [$net getName] [lsort -integer $ids]
  }
  return $loads
}
set loads_before [eco_clock_loads]
set crowded [dict keys [dict filter $loads_before script {name ids} {expr {[llength $ids] > 8}}]]
set split_nets {}
if {[llength $crowded] > 0} {
  split_clock_fanout 8
  dict for {name ids} [eco_clock_loads] {
    if {[dict exists $loads_before $name] && [dict get $loads_before $name] eq $ids} {
      continue
    }
    lappend split_nets $name
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
if {$copies > 0 || [llength $crowded] > 0} {
  eco_clock_refresh
}
puts "clock_eco: $copies copies of clock drivers for slew, $removed_drivers drivers replaced; over 160 ps at the slow corner and left: [llength $left] [join $left {, }]"
puts "clock_eco: clock nets over a fanout of 8 after the copies: [llength $crowded] [join $crowded {, }]; nets with new loads: [llength $split_nets]"
