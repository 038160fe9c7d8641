# timing view and abstract of the slice for one corner (CORNERS holds exactly one), from the
# database ABSTRACT_SOURCE: 6_final with the flow's extraction and the built clock tree, or
# 3_place with wires estimated from placement and ideal clocks; the constraints leave out the
# ports' driving cell (::abstract_view), which the view would otherwise count into every arc
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source $::env(ABSTRACT_SOURCE)
read_db $::env(RESULTS_DIR)/$source.odb

set ::abstract_view 1
if {$source eq "6_final"} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {$source eq "3_place"} {
  read_sdc $::env(FLOW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  error "abstract: unknown source $source"
}

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "abstract: one corner a session, not $corner"
}
file mkdir $::env(ABSTRACT_DIR)
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef

# the slice uses TopMetal1 for its supply stripes alone, which are its VDD and VSS pins, so the
# blanket TopMetal1 obstruction goes and the top can drop vias onto the stripes from TopMetal2
set lef_file $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
set handle [open $lef_file]
set text [read $handle]
close $handle
set obs_start [string first "\n  OBS\n" $text]
if {$obs_start < 0} {
  error "abstract: no OBS section in $lef_file"
}
set pins [string range $text 0 $obs_start]
set obstructions [string range $text [expr {$obs_start + 1}] end]
set supply_layer $::env(SUPPLY_PIN_LAYER)
if {![regsub "\n *LAYER $supply_layer ;\n( *RECT \[^\n\]*;\n)+" $obstructions "\n" obstructions]} {
  error "abstract: no $supply_layer obstruction in $lef_file"
}
if {[string first "LAYER $supply_layer ;" $pins] < 0} {
  error "abstract: no supply pins on $supply_layer in $lef_file"
}
set handle [open $lef_file w]
puts -nonewline $handle "$pins$obstructions"
close $handle

# antenna data on the abstract's signal pins, so that the top's antenna repair and sign-off's antenna
# check see what lies behind each pin: ANTENNAGATEAREA, the gate area of the cells that the pin's
# net feeds inside the block, and ANTENNADIFFAREA, the diffusion of its driver and antenna diodes,
# each the sum of the cells' own LEF figures (the wires inside the block are not given as partial
# metal areas). The figures come from the cell LEFs that the flow reads.
proc abstract_cell_antennas {lef_files} {
  set areas [dict create]
  foreach lef $lef_files {
    set handle [open $lef]
    set macro ""
    set pin ""
    while {[gets $handle line] >= 0} {
      set words [regexp -all -inline {\S+} $line]
      switch -- [lindex $words 0] {
        MACRO { set macro [lindex $words 1]; set pin "" }
        PIN { if {$macro ne ""} { set pin [lindex $words 1] } }
        END { if {$pin ne "" && [lindex $words 1] eq $pin} { set pin "" } }
        ANTENNAGATEAREA - ANTENNADIFFAREA {
          if {$macro ne "" && $pin ne ""} {
            dict update areas "$macro/$pin/[lindex $words 0]" value {
              set value [expr {([info exists value] ? $value : 0.0) + [lindex $words 1]}]
            }
          }
        }
      }
    }
    close $handle
  }
  return $areas
}
set cell_areas [abstract_cell_antennas [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]]
set pin_lines [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set gate 0.0
  set diff 0.0
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $cell_areas $key/ANTENNAGATEAREA]} {
        set gate [expr {$gate + [dict get $cell_areas $key/ANTENNAGATEAREA]}]
      }
      if {[dict exists $cell_areas $key/ANTENNADIFFAREA]} {
        set diff [expr {$diff + [dict get $cell_areas $key/ANTENNADIFFAREA]}]
      }
    }
  }
  set lines ""
  if {$gate > 0} {
    append lines [format "    ANTENNAMODEL OXIDE1 ;\n    ANTENNAGATEAREA %.4f ;\n" $gate]
  }
  if {$diff > 0} {
    append lines [format "    ANTENNADIFFAREA %.4f ;\n" $diff]
  }
  # a pin whose net reaches no cell inside (an unused input) gets no antenna data; a pin whose
  # cells have none in their LEFs stops the view
  set cells [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]]}]
  if {$cells == 0} {
    puts "abstract: [$bterm getName] reaches no cell inside the block, no antenna data"
  } elseif {[$bterm getIoType] eq "INPUT" && $gate == 0} {
    error "abstract: input [$bterm getName] feeds no gate with antenna data"
  } elseif {[$bterm getIoType] eq "OUTPUT" && $diff == 0} {
    error "abstract: output [$bterm getName] has no driver with antenna data"
  }
  dict set pin_lines [$bterm getName] $lines
}
set handle [open $lef_file]
set text [read $handle]
close $handle
set annotated ""
set pin ""
set count 0
foreach line [split [string trimright $text "\n"] "\n"] {
  append annotated "$line\n"
  if {[regexp {^  PIN (\S+)$} $line -> name]} {
    set pin $name
  } elseif {$pin ne "" && [regexp {^    USE } $line]} {
    if {[dict exists $pin_lines $pin]} {
      append annotated [dict get $pin_lines $pin]
      incr count
    }
    set pin ""
  }
}
if {$count != [dict size $pin_lines]} {
  error "abstract: $count of [dict size $pin_lines] signal pins found in $lef_file"
}
set handle [open $lef_file w]
puts -nonewline $handle $annotated
close $handle
puts "abstract: antenna data written on the signal pins of $lef_file"

# the mean clock arrival at the slice's registers from its clock pin, for the top's clock balance
# (clock_balance.tcl); 0 with the ideal clocks of the placed slice
set values {}
foreach pin [all_registers -clock_pins] {
  if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    error "abstract: no clock arrival at [get_full_name $pin]"
  }
  lappend values $arrival
}
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set handle [open $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_clock_$corner.txt w]
puts $handle [format "mean_register_arrival %.4f registers %d source %s" $mean [llength $values] $source]
close $handle
puts [format "abstract: mean register clock arrival %.4f ns over %d registers (%s)" $mean [llength $values] $corner]
