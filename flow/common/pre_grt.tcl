# global route's pre hook: the technology LEF's via resistance for the repairs after global routing,
# and the antenna repair's ratio margin
source [file join [file dirname [info script]] via_rc.tcl]
source [file join [file dirname [info script]] antenna_margin.tcl]
