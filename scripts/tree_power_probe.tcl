# probe for the power plan (design plan, "Power on the workload"), not one of the project's checks:
# the power of a placed or tree-stage database of a level on the workload's activity from a whole
# sign-off run (its activity/activity.tcl), at the typical corner with placement-estimated wires,
# with the worst clock-pin slew and the clock latencies. Run as
#   ODB=... SDC=flow/LEVEL/LEVEL.sdc PLATFORM_LIB_TYP=.../sg13g2_stdcell_typ_1p20V_25C.lib \
#   EXTRA_LIBS="SRAM and slice Liberty" ACTIVITY=build/signoff/LEVEL/activity/activity.tcl \
#   openroad -exit -no_init -no_splash -threads 2 scripts/tree_power_probe.tcl
read_db $::env(ODB)
read_liberty $::env(PLATFORM_LIB_TYP)
foreach lib $::env(EXTRA_LIBS) { read_liberty $lib }
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
namespace eval ::so {}
source $::env(ACTIVITY)
report_power
# the tree builder's cells (clkbuf*) by master
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    dict incr counts [[$inst getMaster] getName]
  }
}
puts "tree builder's cells by master: $counts"
# clock-pin slew at the typical corner over every register, gate and SRAM clock pin
set worst 0.0; set over 0; set count 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set mt [[$iterm getMTerm] getName]
    if {$mt ni {CLK A_CLK}} continue
    set pin [get_pins "[$inst getName]/$mt"]
    set s [get_property $pin slew_max]
    if {$s eq "" || $s eq "INF"} continue
    incr count
    if {$s > $worst} { set worst $s }
    if {$s > 0.150} { incr over }
  }
}
puts [format "clock pins %d, worst slew %.1f ps (typical), %d over 150 ps" $count [expr {$worst * 1000}] $over]
report_clock_skew -setup
