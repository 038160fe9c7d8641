# timing view and abstract of the slice for one corner (CORNERS holds exactly one), from the
# database ABSTRACT_SOURCE: 6_final with the built clock tree and sign-off's extraction of the final
# slice for that corner (ABSTRACT_SPEF_DIR: slow with maximum RC, fast with minimum RC, as sign-off
# times the slice and the flat design), or 3_place with wires estimated from placement and ideal
# clocks; the constraints leave out the ports' driving cell (::abstract_view), which the view would
# otherwise count into every arc
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source $::env(ABSTRACT_SOURCE)
read_db $::env(RESULTS_DIR)/$source.odb

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "abstract: one corner a session, not $corner"
}
set ::abstract_view 1
if {$source eq "6_final"} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  # corner names of the flow against sign-off's
  set spef_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
  set spef $::env(ABSTRACT_SPEF_DIR)/[dict get $spef_names $corner].spef
  if {![file isfile $spef]} {
    error "abstract: no sign-off extraction $spef"
  }
  read_spef $spef
  puts "abstract: parasitics from $spef"
} elseif {$source eq "3_place"} {
  read_sdc $::env(FLOW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  error "abstract: unknown source $source"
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

# antenna data on the abstract's signal pins (lef_antennas.tcl)
source [file join [file dirname [info script]] lef_antennas.tcl]
lef_annotate_antennas $lef_file [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]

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
