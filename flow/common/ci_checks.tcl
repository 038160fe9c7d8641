source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

set failures 0
proc verdict {ok item detail} {
  puts [format "%s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr ::failures
  }
}

# constraints read afresh from the project's SDC
utl::teeStringBegin
read_sdc $::env(FLOW_SDC)
set sdc_messages [utl::teeStringEnd]
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*} $sdc_messages]
verdict [expr {$unmatched == 0}] sdc "$unmatched warnings while reading $::env(FLOW_SDC)"

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_messages [utl::teeStringEnd]
set setup_lines [llength [regexp -all -inline -line {^.*\S.*$} $setup_messages]]
verdict [expr {$setup_lines == 0}] constrained "check_setup reported $setup_lines lines"

# macros inside the core, on the grid, apart, and fixed
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bad_macros {}
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  lassign [$inst getOrigin] origin_x origin_y
  set on_grid [expr {$origin_x % $grid == 0 && $origin_y % $grid == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  if {!$inside || !$on_grid || !$fixed} {
    lappend bad_macros "[$inst getName] (inside $inside, grid $on_grid, fixed $fixed)"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] [$inst getName]] < 0} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
      && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend bad_macros "[$inst getName] overlaps [$other getName]"
    }
  }
}
verdict [expr {[llength $bad_macros] == 0}] macros "[llength $macros] macros [join $bad_macros {; }]"

set placement_ok [expr {![catch {check_placement -verbose} placement_message]}]
verdict $placement_ok placement [expr {$placement_ok ? "check_placement clean" : $placement_message}]

# supply pins
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {[llength $loose] == 0}] supply_pins "[llength $loose] unconnected [lrange $loose 0 9]"
foreach net {VDD VSS} {
  set grid_ok [expr {![catch {check_power_grid -net $net} grid_message]}]
  verdict $grid_ok grid_$net [expr {$grid_ok ? "check_power_grid clean" : $grid_message}]
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

if {$failures > 0} {
  puts "ci checks: $failures failed"
  exit 1
}
puts "ci checks: all passed"
