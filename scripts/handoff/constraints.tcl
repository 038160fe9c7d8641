# the level's constraints in one mode as a plain SDC, read on its final layout with the tree built,
# so that the port delays stand against the register nearest the mean clock arrival
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
foreach name {HANDOFF_ODB HANDOFF_SPEF FLOW_SDC} {
  if {![file isfile $::env($name)]} {
    error "constraints: missing $name $::env($name)"
  }
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

set mode $::env(HANDOFF_MODE)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $::env(HANDOFF_SPEF)

file mkdir [file dirname $::env(HANDOFF_SDC)]
write_sdc -no_timestamp $::env(HANDOFF_SDC)
puts "constraints: $mode written to $::env(HANDOFF_SDC)"
