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

# antenna data on the signal pins, as the slice's abstract has them (flow/common/lef_antennas.tcl)
source [file join [file dirname [info script]] .. .. flow common lef_antennas.tcl]
lef_annotate_antennas $lef_file [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
