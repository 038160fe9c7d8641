# the technology LEF's via resistance for the estimates below (via_rc.tcl)
source [file join [file dirname [info script]] via_rc.tcl]

# setup repair on the legal placement, against placement-estimated wires and ideal clocks; the stock
# flow sizes nothing for timing before the tree, and long nets left on the smallest buffers cost up
# to 3 ns at both levels
set margin 0.0
if {[info exists ::env(SETUP_SLACK_MARGIN)]} {
  set margin $::env(SETUP_SLACK_MARGIN)
}

estimate_parasitics -placement
# with the slew and capacitance margins of the configuration
repair_design_helper
repair_timing -setup -setup_margin $margin -sequence "unbuffer,sizeup,swap,buffer"
detailed_placement

# buffers and ties added by repair come without supply connections
global_connect
