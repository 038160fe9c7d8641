# the technology LEF's via resistance for the estimates below (via_rc.tcl)
source [file join [file dirname [info script]] via_rc.tcl]

# port budgets count from the mean clock arrival, which exists only once the tree is built:
# read the constraints again, then repair here, as the stock step repaired before this point
source [file join [file dirname [info script]] clock_taps.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# IHP's fanout limit on the tree
split_clock_fanout 8

# at the top: the slice pins and the registers kept apart from the tree (clock_balance.tcl)
if {[info exists ::block_clock_pins] && [llength $::block_clock_pins] > 0} {
  balance_top_clocks
}

# the early-clocked SRAMs; a tap can stand over 1 mm from its SRAM, so it is the strongest buffer
if {[info exists ::early_clock_pins] && [llength $::early_clock_pins] > 0} {
  tap_early_clocks $::env(EARLY_CLOCK_OFFSET) sg13g2_buf_16
}
detailed_placement
global_connect
estimate_parasitics -placement
if {[info exists ::early_clock_pins] && [llength $::early_clock_pins] > 0} {
  report_early_clocks
}
if {[info exists ::block_clock_pins] && [llength $::block_clock_pins] > 0} {
  report_block_clocks $::env(BLOCK_CLOCK_PORT) $::block_insertion
}

repair_timing_helper
detailed_placement
global_connect
