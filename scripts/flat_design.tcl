# the flat design of figeac_bf for flat_timing.tcl and clock_report.tcl: each input is an
# environment variable, whose default is what sign-off wrote from the final databases. The netlists
# are those that sign-off exports, which keep the antenna diodes: the flow's 6_final.v leaves out
# physical-only cells, and the SPEF runs many nets through a diode's pin, so that with it the timer
# dropped those nodes (3,200 'net not found' warnings) and 84 drivers lost part of their network
# (run T2). The parasitics are sign-off's extraction of each level for each corner: maximum RC at
# slow and minimum RC at fast (the flow's own 6_final.spef is nominal RC, and read at slow it gave
# the top 0.52 ns more setup slack on one 10 ns path of run C2)
set extraction build/signoff/%s/parasitics/%s.spef
set flat_inputs [list \
  TOP_NETLIST build/signoff/figeac_bf/layout/final.v \
  SLICE_NETLIST build/signoff/bf_slice/layout/final.v \
  TOP_SPEF_SLOW [format $extraction figeac_bf slow_1p08V_125C] \
  TOP_SPEF_FAST [format $extraction figeac_bf fast_1p32V_m40C] \
  SLICE_SPEF_SLOW [format $extraction bf_slice slow_1p08V_125C] \
  SLICE_SPEF_FAST [format $extraction bf_slice fast_1p32V_m40C] \
  TOP_SDC flow/figeac_bf/figeac_bf.sdc]
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

proc flat_input {name} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return [dict get $::flat_inputs $name]
}

# the run's work folder for its logs and files: FLAT_WORK keeps a bad-input run's apart from those of
# the real one
proc flat_work {script} {
  if {[info exists ::env(FLAT_WORK)]} {
    return $::env(FLAT_WORK)
  }
  return "build/scripts/[file rootname [file tail $script]]"
}

# one child session for each mode and corner, under a time limit; a session that crashes, times
# out or stops before its last line fails the run
proc flat_sessions {script} {
  set modes [expr {[info exists ::env(MODES)] ? $::env(MODES) : "func shift"}]
  set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
  set limit [expr {[info exists ::env(TIMEOUT)] ? $::env(TIMEOUT) : 3600}]
  set work [flat_work $script]
  file mkdir $work
  foreach {name default} $::flat_inputs {
    puts [format "%-16s %s" $name [flat_input $name]]
  }
  foreach level {TOP SLICE} {
    if {[flat_input ${level}_SPEF_SLOW] eq [flat_input ${level}_SPEF_FAST]} {
      puts "note: slow and fast read the same [string tolower $level] SPEF, so its RC is the same at both corners"
    }
  }
  set failed 0
  foreach mode $modes {
    foreach corner $corners {
      set log $work/${mode}_$corner.log
      set start [clock seconds]
      set ::env(FLAT_SESSION) "$mode $corner"
      set status [catch {exec timeout $limit [info nameofexecutable] -no_init -no_splash -threads 4 -exit $script \
        >& $log} message]
      unset ::env(FLAT_SESSION)
      set handle [open $log]
      set text [read $handle]
      close $handle
      foreach line [split $text \n] {
        if {[string match "RESULT *" $line]} {
          puts [string range $line 7 end]
        } elseif {[string match "FAIL *" $line]} {
          puts $line
          incr failed
        }
      }
      if {$status && [lindex $::errorCode 0] eq "CHILDSTATUS" && [lindex $::errorCode 2] == 124} {
        puts "$mode $corner: timed out after $limit s (log $log)"
        incr failed
      } elseif {$status || ![string match "*SESSION DONE*" $text]} {
        foreach line [lrange [lsearch -all -inline [split $text \n] {*Error*}] 0 4] {
          puts $line
        }
        puts "$mode $corner: the session stopped early (log $log)"
        incr failed
      } else {
        puts "$mode $corner: [expr {[clock seconds] - $start}] s"
      }
    }
  }
  if {$failed} {
    puts "[file rootname [file tail $script]]: FAIL ($failed)"
    exit 1
  }
  puts "[file rootname [file tail $script]]: PASS"
  exit 0
}

proc read_flat_design {mode corner} {
  set ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set views {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
  if {![dict exists $views $corner]} {
    error "unknown corner $corner (slow or fast)"
  }
  lassign [dict get $views $corner] cell_view sram_view
  set upper [string toupper $corner]
  foreach name [list TOP_NETLIST SLICE_NETLIST TOP_SPEF_$upper SLICE_SPEF_$upper TOP_SDC] {
    if {![file isfile [flat_input $name]]} {
      error "missing input $name: [flat_input $name]"
    }
  }

  # the cells' Liberty that the flow and sign-off read, the platform's: the kit's libs.ref revision
  # has input capacitance ranges, whose upper end the timer takes for setup, and with it the top's
  # worst flat path of run C2 read +0.016 ns where sign-off read +0.419 ns
  if {![info exists ::env(FLOW_HOME)]} {
    error "FLOW_HOME is not set"
  }
  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_view.lib
  foreach size {2048x64 256x64 256x16} {
    read_liberty $ref/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_view.lib
  }
  read_verilog [flat_input SLICE_NETLIST]
  read_verilog [flat_input TOP_NETLIST]
  link_design figeac_bf

  # a load set by the SDC counts only once the parasitics are read again after it
  read_spef [flat_input TOP_SPEF_$upper]
  foreach slice $::slices {
    read_spef -path $slice [flat_input SLICE_SPEF_$upper]
  }
  unset -nocomplain ::env(SIGNOFF_MODE)
  set ::sdc_mode $mode
  set ::clock_tree_built 1
  read_sdc [flat_input TOP_SDC]
  read_spef [flat_input TOP_SPEF_$upper]
  foreach slice $::slices {
    read_spef -path $slice [flat_input SLICE_SPEF_$upper]
  }
}

# leaf instances of the top and of the slices
proc level_cells {} {
  set top {}
  set slice {}
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
      continue
    }
    if {[regexp {^u_slice[0-3]/} [get_full_name $cell]]} {
      lappend slice $cell
    } else {
      lappend top $cell
    }
  }
  return [list $top $slice]
}
