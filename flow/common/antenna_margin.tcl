# antenna repair with headroom: every repair_antennas of the flow (global route, detailed route,
# ECO) inserts diodes wherever a net reaches (100 - ANTENNA_RATIO_MARGIN) % of the rule's ratio,
# so that the kit's rule holds with that margin where sign-off's extraction of the layout differs
# from the router's; check_antennas still counts faults against the rule itself. The flow calls
# repair_antennas without a margin and has no setting for one, so the command is wrapped once
# per session.
if {![info exists ::env(ANTENNA_RATIO_MARGIN)] || ![string is double -strict $::env(ANTENNA_RATIO_MARGIN)]} {
  error "antenna_margin: ANTENNA_RATIO_MARGIN must be a number (percent)"
}
if {[info commands ::antenna_margin_kit_repair] eq ""} {
  rename ::repair_antennas ::antenna_margin_kit_repair
  proc ::repair_antennas {args} {
    if {[lsearch -exact $args -ratio_margin] >= 0} {
      error "antenna_margin: repair_antennas called with its own -ratio_margin"
    }
    return [::antenna_margin_kit_repair -ratio_margin $::env(ANTENNA_RATIO_MARGIN) {*}$args]
  }
}
puts "antenna_margin: repair_antennas inserts diodes from [expr {100 - $::env(ANTENNA_RATIO_MARGIN)}] % of the rule's ratio"
