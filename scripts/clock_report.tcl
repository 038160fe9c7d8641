# clock tree of the flat figeac_bf, one sta session for each mode and corner
#   sta -no_init -no_splash -exit scripts/clock_report.tcl
# inputs as for flat_timing.tcl (flat_design.tcl); CLOCK_LIMITS overrides limits by name, as in
# CLOCK_LIMITS="skew_slice 0.4"
source [file join [file dirname [info script]] flat_design.tcl]

if {![info exists ::env(FLAT_SESSION)]} {
  flat_sessions [info script]
}
lassign $::env(FLAT_SESSION) mode corner
read_flat_design $mode $corner

set limits {insertion_slice 2.7 insertion_port 5.1 skew_slice 0.5 skew_flat 0.7 hold_share 0.10}
if {[info exists ::env(CLOCK_LIMITS)]} {
  foreach {name value} $::env(CLOCK_LIMITS) {
    if {![dict exists $limits $name]} {
      error "unknown limit $name"
    }
    dict set limits $name $value
  }
}

proc judge {what value limit} {
  set line [format "%-5s %-4s %-44s %8.3f  limit %s" $::mode $::corner $what $value $limit]
  puts [expr {$value > $limit ? "FAIL $line" : "RESULT $line"}]
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# late arrival of the rising edge at every register clock pin, by clock and by level; the SRAMs
# are kept apart, and clock gates are no sinks
set arrivals {}
set srams {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set level [expr {[regexp {^(u_slice[0-3])/} $name -> slice] ? $slice : "top"}]
  set arrival [get_property $pin arrival_max_rise]
  if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend srams $level $name $arrival
    continue
  }
  foreach clock [get_property $pin clocks] {
    dict lappend arrivals [get_name $clock] $level $arrival
  }
}
if {![dict exists $arrivals clk]} {
  error "no register on clk"
}

# insertion from the block's ports and flat skew, for each clock
set level_arrivals {}
dict for {clock found} $arrivals {
  set all {}
  set by_level {}
  foreach {level arrival} $found {
    lappend all $arrival
    dict lappend by_level $level $arrival
  }
  judge "$clock insertion from the port, worst" [tcl::mathfunc::max {*}$all] [dict get $limits insertion_port]
  judge "$clock skew, flat over [llength $all] registers" [spread $all] [dict get $limits skew_flat]
  if {[dict exists $by_level top]} {
    puts [format "RESULT %-5s %-4s %-44s %8.3f" $mode $corner "$clock skew within the top" [spread [dict get $by_level top]]]
  }
  dict set level_arrivals $clock $by_level
}

# each slice from its own clock pin: the first cells on the slice's clock net stand for the pin
set slice_means {}
foreach slice $slices {
  set pin_arrivals {}
  foreach pin [get_pins -of_objects [get_nets $slice/clk]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend pin_arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $pin_arrivals] == 0 || ![dict exists $level_arrivals clk $slice]} {
    puts "FAIL $mode $corner $slice: no clock pin or no register found"
    continue
  }
  set entry [tcl::mathfunc::min {*}$pin_arrivals]
  set values [dict get $level_arrivals clk $slice]
  dict set slice_means $slice [mean $values]
  puts [format "RESULT %-5s %-4s %-44s %8.3f" $mode $corner "$slice clock pin arrival" $entry]
  judge "$slice insertion from its clock pin, worst" [expr {[tcl::mathfunc::max {*}$values] - $entry}] \
    [dict get $limits insertion_slice]
  judge "$slice skew over [llength $values] registers" [spread $values] [dict get $limits skew_slice]
}

# the SRAMs' clock arrives early on purpose; reported against the mean of their level's registers
foreach {level name arrival} $srams {
  set reference [expr {$level eq "top" ? [mean [dict get $level_arrivals clk top]] : [dict get $slice_means $level]}]
  puts [format "RESULT %-5s %-4s %-44s %8.3f" $mode $corner "$name offset" [expr {$arrival - $reference}]]
}

# hold buffers: the instances that repair_timing -hold names hold<number>, against the area of
# every standard cell of the level or slice instance
set areas {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || ![string match sg13g2_* [get_property $cell ref_name]]} {
    continue
  }
  set name [get_full_name $cell]
  set level [expr {[regexp {^(u_slice[0-3])/} $name -> slice] ? $slice : "top"}]
  set area [get_property [get_property $cell liberty_cell] area]
  if {![dict exists $areas "$level total"]} {
    dict set areas "$level total" 0.0
    dict set areas "$level hold" 0.0
  }
  dict set areas "$level total" [expr {[dict get $areas "$level total"] + $area}]
  if {[regexp {^hold\d+$} [lindex [split $name /] end]]} {
    dict set areas "$level hold" [expr {[dict get $areas "$level hold"] + $area}]
  }
}
set slice_total 0.0
set slice_hold 0.0
foreach level [concat top $slices] {
  if {![dict exists $areas "$level total"]} {
    puts "FAIL $mode $corner $level: no standard cell"
    continue
  }
  set total [dict get $areas "$level total"]
  set hold [dict get $areas "$level hold"]
  judge [format "%s hold buffers, %.0f of %.0f um2" $level $hold $total] [expr {$hold / $total}] \
    [dict get $limits hold_share]
  if {$level ne "top"} {
    set slice_total [expr {$slice_total + $total}]
    set slice_hold [expr {$slice_hold + $hold}]
  }
}
judge [format "slice level hold buffers, %.0f of %.0f um2" $slice_hold $slice_total] \
  [expr {$slice_total > 0 ? $slice_hold / $slice_total : 1.0}] [dict get $limits hold_share]

# clock-pin slew, where the SDC sets a clock-path limit; the tightest such limit applies to all
# the session's SDC goes to the run's work folder, which flat_sessions made; a fixed
# build/scripts/clock_report failed make integration-tables in a build where make clock-report had
# not yet run (run C6)
set written [flat_work [info script]]/${mode}_$corner.sdc
write_sdc $written
set handle [open $written]
set clock_slew_limit {}
foreach line [split [read $handle] \n] {
  if {[string match "set_max_transition *-clock_path*" $line]} {
    if {![regexp {\s([0-9]*\.?[0-9]+)\s} [regsub {\[.*} $line ""] -> value]} {
      error "cannot read the limit in: $line"
    }
    lappend clock_slew_limit $value
  }
}
close $handle
if {[llength $clock_slew_limit]} {
  set limit [tcl::mathfunc::min {*}$clock_slew_limit]
  set worst 0.0
  set worst_pin ""
  set count 0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical] || ![get_property $pin is_clock]} {
      continue
    }
    incr count
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  judge "clock slew over $count pins, worst at $worst_pin" $worst $limit
} else {
  puts "RESULT $mode $corner: the SDC sets no clock-path max transition, clock slew not checked"
}
puts "SESSION DONE"
