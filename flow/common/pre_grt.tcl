# global route's pre hook: the technology LEF's via resistance for the repairs after global routing,
# and at the top the antenna diodes at the hardened blocks' edges
source [file join [file dirname [info script]] via_rc.tcl]
if {[info exists ::env(BLOCK_CLOCK_MASTERS)] && $::env(BLOCK_CLOCK_MASTERS) ne ""} {
  source [file join [file dirname [info script]] block_antennas.tcl]
}
