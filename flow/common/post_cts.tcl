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

# hardened blocks at the top: chains from the port, balanced against the blocks' own insertion
if {[info exists ::block_clock_pins] && [llength $::block_clock_pins] > 0} {
  set handle [open $::env(BLOCK_INSERTION_FILE)]
  set line [gets $handle]
  close $handle
  if {![regexp {^mean_register_arrival ([0-9.]+) } $line -> block_insertion] || $block_insertion <= 0} {
    error "post_cts: no block insertion in $::env(BLOCK_INSERTION_FILE): $line"
  }
  balance_block_clocks $::env(BLOCK_CLOCK_PORT) $::env(BLOCK_CLOCK_STEP) $::env(BLOCK_CLOCK_BUFFER) \
    $block_insertion
}

# the early-clocked SRAMs
if {[info exists ::early_clock_pins] && [llength $::early_clock_pins] > 0} {
  tap_early_clocks $::env(EARLY_CLOCK_OFFSET) sg13g2_buf_8
}
detailed_placement
global_connect
estimate_parasitics -placement
if {[info exists ::early_clock_pins] && [llength $::early_clock_pins] > 0} {
  report_early_clocks
}
if {[info exists ::block_clock_pins] && [llength $::block_clock_pins] > 0} {
  report_block_clocks $::env(BLOCK_CLOCK_PORT) $block_insertion
}

repair_timing_helper
detailed_placement
global_connect
