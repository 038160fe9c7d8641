# via resistance as the technology LEF gives it: the platform's setRC.tcl, which every stage of the
# flow sources on load, sets 2 ohm a cut on Via1 to Via4 (0.4 and 0.22 on TopVia1 and TopVia2)
# where the LEF and sign-off's extraction have 20 (4.0 and 2.2). Placement, tree, global-route and
# extraction estimates then missed the routed slice's setup by 0.68 ns in run R1. Sourced by the
# hooks of each stage that times or extracts.
set handle [open $::env(TECH_LEF)]
set lines [split [read $handle] \n]
close $handle
set count 0
set layer_name ""
set is_cut 0
foreach line $lines {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer_name $name
    set is_cut 0
  } elseif {$layer_name ne "" && [regexp "^\\s*END\\s+$layer_name\\s*$" $line]} {
    set layer_name ""
  } elseif {$layer_name ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set is_cut 1
  } elseif {$layer_name ne "" && $is_cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "via_rc: no layer $layer_name in the database"
    }
    $layer setResistance $ohms
    if {$layer_name ne "Cont"} {
      set_layer_rc -via $layer_name -resistance [expr {$ohms / 1000.0}]
    }
    incr count
  }
}
if {$count < 6} {
  error "via_rc: found the resistance of only $count cut layers in $::env(TECH_LEF)"
}
puts "via_rc: resistance of $count cut layers from the technology LEF"
