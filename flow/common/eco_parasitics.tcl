# parasitics for an ECO's timing on a routed level: sign-off's extraction of the database before the
# edit for every net that the edit left with the same pins, and the placement estimate for every net
# that it added or whose pins it changed (spef_merge.py), one SPEF a corner. Sourced by the top's
# clock ECO (clock_eco.tcl); it replaces eco.tcl's read_signoff_spef, which reads the extraction
# alone. OpenSTA's read_spef drops every parasitic that was read or estimated before it, so that with
# the extraction alone the nets that the ECO adds are timed without wire: on run C11's top the ECO
# balanced the four slice clock pins to 1.962 to 2.015 ns, and sign-off read them at 1.981 to
# 2.275 ns, with a dlygate4sd1_1 driving 136 um of new wire at the head of u_slice1's chain read as
# unloaded (0.036 ns of slew against 0.194 ns in sign-off's extraction).
# The estimate uses the wire RC set when this is called (set_top_clock_wire_rc at the top for clocks).
proc ::read_signoff_spef {} {
  set work [file join $::env(OBJECTS_DIR) eco_parasitics]
  file mkdir $work
  # writes estimate_CORNER.spef for each corner
  estimate_parasitics -placement -spef_file [file join $work estimate.spef]
  foreach corner $::env(CORNERS) {
    set extracted $::env(ECO_SPEF_DIR)/[dict get $::spef_names $corner].spef
    set estimated [file join $work estimate_$corner.spef]
    foreach file [list $extracted $estimated] {
      if {![file exists $file]} {
        error "eco_parasitics: no $file"
      }
    }
    set merged [file join $work $corner.spef]
    puts [exec python3 [file join $::env(FIGEAC_ROOT) flow common spef_merge.py] $extracted $estimated $merged]
    read_spef -corner $corner $merged
  }
}
