# flat timing of figeac_bf across both levels, one sta session for each mode and corner
#   sta -no_init -no_splash -exit scripts/flat_timing.tcl
# inputs and their defaults are in flat_design.tcl; MODES, CORNERS and TIMEOUT (seconds a
# session) narrow or bound the run
source [file join [file dirname [info script]] flat_design.tcl]

if {![info exists ::env(FLAT_SESSION)]} {
  flat_sessions [info script]
}
lassign $::env(FLAT_SESSION) mode corner
read_flat_design $mode $corner
sta::set_recovery_removal_checks_enabled 1

# path groups by level; every path falls in exactly one
lassign [level_cells] top_cells slice_cells
set top_from [concat $top_cells [all_inputs]]
set top_to [concat $top_cells [all_outputs]]
group_path -name top_to_slice -from $top_from -to $slice_cells
group_path -name slice_to_top -from $slice_cells -to $top_to
group_path -name inside_slices -from $slice_cells -to $slice_cells
group_path -name top -from $top_from -to $top_to

# worst setup and hold of each group
foreach group {top_to_slice slice_to_top inside_slices top} {
  foreach {delay check} {max setup min hold} {
    set ends [find_timing_paths -path_group $group -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      puts "FAIL $mode $corner $check $group: no path"
      continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set line [format "%-5s %-4s %-5s %-13s %8.3f ns  %s -> %s" $mode $corner $check $group $slack \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    if {$slack < 0} {
      puts "FAIL $line"
      report_checks -path_group $group -path_delay $delay -format full_clock_expanded -fields {slew cap fanout}
    } else {
      puts "RESULT $line"
      # FLAT_PATHS=1 prints every group's worst path too, for the run records
      if {[info exists ::env(FLAT_PATHS)] && $::env(FLAT_PATHS)} {
        report_checks -path_group $group -path_delay $delay -format full -digits 3
      }
    }
  }
}

# parasitics on every net with a load; the tree's dummy loads drive nothing, so they have no net
proc loaded {name} {
  set pattern [string map {[ \\[ ] \\]} $name]
  set object [get_pins -quiet $pattern]
  if {$object eq ""} {
    set object [get_ports -quiet $pattern]
  }
  set net [get_nets -quiet -of_objects $object]
  if {$net eq ""} {
    return 0
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      return 1
    }
  }
  return [llength [get_ports -quiet -of_objects $net]]
}

with_output_to_variable text { report_parasitic_annotation -report_unannotated }
puts $text
set bare {}
set section ""
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> listed]} {
    set section bare
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
    set section partial
  } elseif {$section eq "bare" && [regexp {^ (\S+)$} $line -> name] && [loaded $name]} {
    lappend bare $name
  }
}
if {![info exists listed] || ![info exists partial]} {
  puts "FAIL $mode $corner: cannot read the parasitic annotation report"
} elseif {[llength $bare] + $partial > 0} {
  puts "FAIL $mode $corner: [llength $bare] unannotated and $partial partially annotated drivers with loads"
} else {
  puts "RESULT $mode $corner: every driver with a load annotated ($listed without one)"
}

# constrained endpoints
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
puts $text
if {[regexp {(\d+) unconstrained endpoints?} $text -> count]} {
  puts "FAIL $mode $corner: $count unconstrained endpoints"
} elseif {[string trim $text] ne ""} {
  puts "FAIL $mode $corner: cannot read the check_setup report"
} else {
  puts "RESULT $mode $corner: no unconstrained endpoint"
}
puts "SESSION DONE"
