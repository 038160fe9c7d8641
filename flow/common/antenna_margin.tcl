# antenna repair with headroom: every repair_antennas of the flow (global route, detailed route,
# ECO) inserts diodes wherever a net reaches (100 - ANTENNA_RATIO_MARGIN) % of the rule's ratio,
# so that the kit's rule holds with that margin where sign-off's extraction of the layout differs
# from the router's; check_antennas still counts faults against the rule itself. The flow calls
# repair_antennas without a margin and has no setting for one, so the command is wrapped once
# per session.
#
# repair_antennas -ratio_margin lowers only the partial ratios (the vias' 20), while the kit's
# metal rules are cumulative (200 on Metal1 to TopMetal2). For the length of each repair the
# wrapper therefore also lowers every routing layer's cumulative area ratio (CAR) in the
# database's technology by the same margin, and sets the kit's figures back afterwards, before
# anything is checked or written. The diffusion-dependent cumulative limits (3,200 and more where
# a net's driver or diodes have 0.16 um2 of diffusion or more) are left as the kit has them: the
# database API sets them only as a whole table, which it does not give back to read.
if {![info exists ::env(ANTENNA_RATIO_MARGIN)] || ![string is double -strict $::env(ANTENNA_RATIO_MARGIN)]
    || $::env(ANTENNA_RATIO_MARGIN) < 0 || $::env(ANTENNA_RATIO_MARGIN) >= 100} {
  error "antenna_margin: ANTENNA_RATIO_MARGIN must be a percentage from 0 to below 100"
}

# the routing layers' default rules with their cumulative area ratio, as {rule ratio} pairs
proc ::antenna_margin_car_rules {} {
  set rules {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || ![$layer hasDefaultAntennaRule]} {
      continue
    }
    set rule [$layer getDefaultAntennaRule]
    if {[$rule getCAR] > 0} {
      lappend rules $rule [$rule getCAR]
    }
  }
  if {[llength $rules] == 0} {
    error "antenna_margin: no routing layer has a cumulative area ratio"
  }
  return $rules
}

if {[info commands ::antenna_margin_kit_repair] eq ""} {
  rename ::repair_antennas ::antenna_margin_kit_repair
  proc ::repair_antennas {args} {
    if {[lsearch -exact $args -ratio_margin] >= 0} {
      error "antenna_margin: repair_antennas called with its own -ratio_margin"
    }
    set scale [expr {1.0 - $::env(ANTENNA_RATIO_MARGIN) / 100.0}]
    set rules [::antenna_margin_car_rules]
    foreach {rule ratio} $rules {
      $rule setCAR [expr {$ratio * $scale}]
    }
    catch {::antenna_margin_kit_repair -ratio_margin $::env(ANTENNA_RATIO_MARGIN) {*}$args} result options
    foreach {rule ratio} $rules {
      $rule setCAR $ratio
    }
    return -options $options $result
  }
}
puts "antenna_margin: repair_antennas inserts diodes from [expr {100 - $::env(ANTENNA_RATIO_MARGIN)}] % of the rule's partial and cumulative area ratios"
