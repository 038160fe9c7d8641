# setup repair on the legal placement, against placement-estimated wires and ideal clocks; the stock
# flow sizes nothing for timing before the tree, and long nets left on the smallest buffers cost up
# to 3 ns at both levels
set margin 0.0
if {[info exists ::env(SETUP_SLACK_MARGIN)]} {
  set margin $::env(SETUP_SLACK_MARGIN)
}

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $margin -sequence "unbuffer,sizeup,swap,buffer"
detailed_placement

# buffers and ties added by repair come without supply connections
global_connect
