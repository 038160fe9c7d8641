# Liberty view of a level at one corner (CORNERS holds exactly one), in func, on sign-off's layout
# and its extraction of that corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "timing_view: one corner a session, not $corner"
}
foreach name {HANDOFF_ODB HANDOFF_SPEF FLOW_SDC} {
  if {![file isfile $::env($name)]} {
    error "timing_view: missing $name $::env($name)"
  }
}
read_db $::env(HANDOFF_ODB)

# the view leaves out the ports' driving cell, which write_timing_model would otherwise count into
# every arc; the level's own SDC is read without that one line
set handle [open $::env(FLOW_SDC)]
set text [read $handle]
close $handle
if {[regsub -all -line {^\s*set_driving_cell\s.*$} $text "" text] == 0} {
  error "timing_view: no set_driving_cell in $::env(FLOW_SDC)"
}
set sdc [file join $::env(HANDOFF_WORK) $::env(DESIGN_NAME)_view_$corner.sdc]
file mkdir [file dirname $sdc]
set handle [open $sdc w]
puts -nonewline $handle $text
close $handle

# a load set by the SDC counts only once the parasitics are read again after it
read_spef $::env(HANDOFF_SPEF)
set ::sdc_mode func
set ::clock_tree_built 1
set ::abstract_view 1
read_sdc $sdc
read_spef $::env(HANDOFF_SPEF)

# every driver with a load must be annotated; the tree's dummy loads and unread inputs drive nothing
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial] && $partial > 0} {
    error "timing_view: $partial drivers partly annotated by $::env(HANDOFF_SPEF)"
  }
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pattern [string map {[ \\[ ] \\]} $name]
  set object [get_pins -quiet $pattern]
  if {$object eq ""} {
    set object [get_ports -quiet $pattern]
  }
  set net [get_nets -quiet -of_objects $object]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend bare $name
  }
}
if {![info exists partial]} {
  error "timing_view: cannot read the parasitic annotation report"
}
if {[llength $bare]} {
  error "timing_view: [llength $bare] loaded drivers without parasitics, first [lindex $bare 0]"
}

file mkdir [file dirname $::env(HANDOFF_LIB)]
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $::env(HANDOFF_LIB)
puts "timing_view: wrote $::env(HANDOFF_LIB)"
