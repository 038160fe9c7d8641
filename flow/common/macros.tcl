proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc instance_named {instances pattern} {
  foreach inst $instances {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no instance matches $pattern"
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# lower-left corner in microns, snapped down to the site grid of the core
proc place_fixed {inst x y orient} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set step_x [$site getWidth]
  set step_y [$site getHeight]
  set dbu_x [ord::microns_to_dbu $x]
  set dbu_y [ord::microns_to_dbu $y]
  set dbu_x [expr {[$core xMin] + (($dbu_x - [$core xMin]) / $step_x) * $step_x}]
  set dbu_y [expr {[$core yMin] + (($dbu_y - [$core yMin]) / $step_y) * $step_y}]
  $inst setOrient $orient
  $inst setLocation $dbu_x $dbu_y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "placed %s (%s) at %.2f %.2f %s" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] $orient]
}

# ports matching the patterns, buses in bit order
proc ordered_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getName] ni $names} {
        lappend names [$bterm getName]
      }
    }
  }
  if {[llength $names] == 0} {
    error "no port matches $patterns"
  }
  return [lsort -dictionary $names]
}

# pins in a row along one die edge from a start coordinate, on the 0.48 um track grid and fixed
# so that later pin placement leaves them; returns the coordinate after the last pin
proc place_pin_row {names edge start step layer} {
  set die [[ord::get_db_block] getDieArea]
  set index 0
  foreach name $names {
    set along [expr {round(($start + $index * $step) / 0.48) * 0.48}]
    incr index
    switch $edge {
      north { set location [list $along [ord::dbu_to_microns [$die yMax]]] }
      south { set location [list $along [ord::dbu_to_microns [$die yMin]]] }
      west { set location [list [ord::dbu_to_microns [$die xMin]] $along] }
      east { set location [list [ord::dbu_to_microns [$die xMax]] $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  }
  return [expr {$start + $index * $step}]
}
