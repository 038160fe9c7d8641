# abstract of the top for the chip, from its final database
source $::env(SCRIPTS_DIR)/util.tcl
if {![file isfile $::env(HANDOFF_ODB)]} {
  error "abstract: missing $::env(HANDOFF_ODB)"
}
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set lef_file $::env(HANDOFF_LEF)
file mkdir [file dirname $lef_file]
write_abstract_lef -bloat_occupied_layers $lef_file

set handle [open $lef_file]
set text [read $handle]
close $handle
set obs_start [string first "\n  OBS\n" $text]
if {$obs_start < 0} {
  error "abstract: no OBS section in $lef_file"
}
set pins [string range $text 0 $obs_start]
set obstructions [string range $text [expr {$obs_start + 1}] end]

# the block uses TopMetal2 for its supply straps alone, which are its VDD and VSS pins, so the
# blanket obstruction goes and the chip's grid can reach the straps on that layer
set supply_layer $::env(HANDOFF_SUPPLY_LAYER)
if {$::env(MAX_ROUTING_LAYER) eq $supply_layer} {
  error "abstract: signals are routed on $supply_layer"
}
if {![regsub "\n *LAYER $supply_layer ;\n( *RECT \[^\n\]*;\n)+" $obstructions "\n" obstructions]} {
  error "abstract: no $supply_layer obstruction in $lef_file"
}
if {[string first "LAYER $supply_layer ;" $pins] < 0} {
  error "abstract: no supply pins on $supply_layer in $lef_file"
}

# notch, as the floorplan cut it: every routing and cut layer stays obstructed there, and the
# OVERLAP shapes give the chip's placer the L itself
set die [$block getDieArea]
set x0 [ord::dbu_to_microns [$die xMin]]
set y0 [ord::dbu_to_microns [$die yMin]]
set x1 [ord::dbu_to_microns [$die xMax]]
set y1 [ord::dbu_to_microns [$die yMax]]
set notch_x [expr {$x0 + $::env(NOTCH_X) * ($x1 - $x0)}]
set notch_y [expr {$y0 + $::env(NOTCH_Y) * ($y1 - $y0)}]
set notch_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] == [ord::microns_to_dbu $notch_x] && [$box yMin] == [ord::microns_to_dbu $notch_y]
      && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    lappend notch_layers [[$box getTechLayer] getName]
  }
}
set notch_rect [format "%.3f %.3f %.3f %.3f" $notch_x $notch_y $x1 $y1]
set lines ""
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} {
    continue
  }
  if {[$layer getName] ni $notch_layers} {
    error "abstract: the database has no obstruction over the notch on [$layer getName]"
  }
  append lines "    LAYER [$layer getName] ;\n     RECT  $notch_rect ;\n"
}
if {[$tech findLayer OVERLAP] eq "NULL"} {
  error "abstract: the technology has no OVERLAP layer"
}
append lines "    LAYER OVERLAP ;\n"
append lines [format "     RECT  %.3f %.3f %.3f %.3f ;\n" $x0 $y0 $x1 $notch_y]
append lines [format "     RECT  %.3f %.3f %.3f %.3f ;\n" $x0 $notch_y $notch_x $y1]
set obstructions [string map [list "  OBS\n" "  OBS\n$lines"] $obstructions]
set handle [open $lef_file w]
puts -nonewline $handle "$pins$obstructions"
close $handle
puts [format "abstract: notch x > %.2f, y > %.2f obstructed on %d layers" $notch_x $notch_y [llength $notch_layers]]

# antenna data on the signal pins, as the slice's abstract has them: ANTENNAGATEAREA, the gate area
# of the cells that the pin's net feeds inside the block, and ANTENNADIFFAREA, the diffusion of its
# driver and antenna diodes, each the sum of the cells' own LEF figures
proc cell_antennas {lef_files} {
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
set cell_areas [cell_antennas [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]]

set pin_lines [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set gate 0.0
  set diff 0.0
  set net [$bterm getNet]
  set cells 0
  if {$net ne "NULL"} {
    set cells [llength [$net getITerms]]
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
puts "abstract: antenna data written on $count signal pins of $lef_file"
