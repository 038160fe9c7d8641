# clock latency of the flat figeac_bf from its clock ports, early and late, one sta session for
# each mode and corner
#   sta -no_init -no_splash -exit scripts/handoff/clock_latency.tcl
# inputs as for flat_timing.tcl (flat_design.tcl)
source [file join [file dirname [info script]] .. flat_design.tcl]

if {![info exists ::env(FLAT_SESSION)]} {
  flat_sessions [info script]
}
lassign $::env(FLAT_SESSION) mode corner
read_flat_design $mode $corner

proc latency {clock target pins} {
  set early {}
  set late {}
  foreach pin $pins {
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  if {[llength $pins] == 0} {
    puts "FAIL $::mode $::corner $clock $target: no pin"
    return
  }
  puts [format "RESULT latency %s %s %s %s %.3f %.3f %d" $::mode $::corner $clock $target \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [llength $pins]]
}

# slice clock pins: the first cells on each slice's clock net stand for the pin
foreach slice $slices {
  set pins {}
  foreach pin [get_pins -of_objects [get_nets $slice/clk]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend pins $pin
    }
  }
  latency clk $slice/clk $pins
}

# registers by clock and level, SRAMs by group
set groups {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set level [expr {[regexp {^(u_slice[0-3])/} $name -> slice] ? $slice : "top"}]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match RM_IHPSG13_* $master]} {
    set level [expr {$level eq "top" ? "top" : "slices"}]
    dict lappend groups "clk $level/$master" $pin
    continue
  }
  foreach clock [get_property $pin clocks] {
    dict lappend groups "[get_name $clock] $level/registers" $pin
  }
}
foreach key [lsort [dict keys $groups]] {
  latency {*}$key [dict get $groups $key]
}
puts "SESSION DONE"
