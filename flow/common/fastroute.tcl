# capacity left to global routing: Metal2 is crowded by cell pins, Metal3 less so
set adjustments {Metal2 0.65 Metal3 0.5}
set in_range 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  if {$name eq $::env(MIN_ROUTING_LAYER)} {
    set in_range 1
  }
  if {$in_range} {
    set adjustment 0.15
    if {[dict exists $adjustments $name]} {
      set adjustment [dict get $adjustments $name]
    }
    set_global_routing_layer_adjustment $name $adjustment
  }
  if {$name eq $::env(MAX_ROUTING_LAYER)} {
    break
  }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
