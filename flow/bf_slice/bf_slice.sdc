# the mode comes from signoff (SIGNOFF_MODE) or from ::sdc_mode; the flow names none, so it
# times func and leaves scan_en and test_mode free to get hold repair on the shift paths too
set mode func
set mode_named 0
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
  set mode_named 1
} elseif {[info exists ::sdc_mode]} {
  set mode $::sdc_mode
  set mode_named 1
}
if {$mode ni {func shift}} {
  error "bf_slice.sdc: unknown mode $mode"
}

# clk
set clk_period [expr {$mode eq "shift" ? 50.0 : 11.428}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.34 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# mode
if {$mode_named} {
  set test_level [expr {$mode eq "shift" ? 1 : 0}]
  # scan_en and test_mode are static in each mode: 0 in func, 1 in shift, set by the tester
  set_case_analysis $test_level [get_ports {scan_en test_mode}]
}

# drive, load and derates
# the timing views for the top are written without the port drivers, which would otherwise
# be counted into every arc of the view
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port budgets from the mean clock arrival at the slice registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$mode eq "shift"} {
  set_input_delay {*}$outside -max 20.0 [all_inputs -no_clocks]
  set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]
  set_output_delay {*}$outside -max 20.0 [all_outputs]
  set_output_delay {*}$outside -min 0.0 [all_outputs]
} else {
  # links and scan from the top registers
  set link_in [get_ports {bin_valid bin_first bin_data[*] wgt_credit scan_in[*]}]
  set_input_delay {*}$outside -max 6.5 $link_in
  set_input_delay {*}$outside -min 0.0 $link_in

  # reset and test pins reach every register of the slice, so they leave the slice most of the cycle
  set fanout_in [get_ports {rst_n scan_en test_mode}]
  set_input_delay {*}$outside -max 3.5 $fanout_in
  set_input_delay {*}$outside -min 0.0 $fanout_in

  # links and scan to the top registers
  set link_out [get_ports {bin_credit wgt_valid wgt_first wgt_data[*] scan_out[*]}]
  set_output_delay {*}$outside -max 6.5 $link_out
  set_output_delay {*}$outside -min 0.0 $link_out
}
