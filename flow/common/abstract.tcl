# timing view and abstract of the placed slice for one corner (CORNERS holds exactly one)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

set ::abstract_view 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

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
