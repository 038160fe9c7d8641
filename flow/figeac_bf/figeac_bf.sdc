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
  error "figeac_bf.sdc: unknown mode $mode"
}

# clk and pclk
set clk_period [expr {$mode eq "shift" ? 50.0 : 11.428}]
set pclk_period [expr {$mode eq "shift" ? 50.0 : 40.0}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.34 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk pclk}]
}

# mode
if {$mode_named} {
  set test_level [expr {$mode eq "shift" ? 1 : 0}]
  # scan_en and test_mode are static in each mode: 0 in func, 1 in shift, set by the tester
  set_case_analysis $test_level [get_ports {scan_en test_mode}]
}

# drive, load and derates
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# crossings between clk and pclk, bounded alike in every mode
set crossing_bound 11.428
# the clocks are asynchronous and cdc holds its data stable while a request is up, so one clk
# period bounds the data against its request and a hold check between the clocks means nothing
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks pclk]
# hold between asynchronous clocks has no meaning; the maximum delay above still bounds the path
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# the same bound in the other direction, for the same reason
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks pclk] -to [get_clocks clk]
# hold between asynchronous clocks has no meaning; the maximum delay above still bounds the path
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

set core_in [get_ports {stft_data[*] stft_valid stft_first stft_frame[*] beam_ready mask_data[*] mask_valid mask_first mask_frame[*]}]
set core_out [get_ports {stft_ready beam_data[*] beam_valid beam_first mask_ready}]
set apb_in [get_ports {paddr[*] psel penable pwrite pwdata[*] pstrb[*] pprot[*]}]
set apb_out [get_ports {prdata[*] pready pslverr}]
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 21} {incr bit} {
  if {$bit != 4} {
    lappend core_scan_in [get_ports "scan_in\[$bit\]"]
    lappend core_scan_out [get_ports "scan_out\[$bit\]"]
  }
}

if {$mode eq "shift"} {
  set_input_delay {*}$core_outside -max 20.0 [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_outside -max 20.0 [concat $core_in $core_scan_in]
  set_input_delay {*}$core_outside -min 0.0 [concat $core_in $core_scan_in]
  set_output_delay {*}$core_outside -max 20.0 [concat $core_out $core_scan_out]
  set_output_delay {*}$core_outside -min 0.0 [concat $core_out $core_scan_out]
  set_input_delay {*}$apb_outside -max 20.0 [concat $apb_in [get_ports {scan_in[4]}]]
  set_input_delay {*}$apb_outside -min 0.0 [concat $apb_in [get_ports {scan_in[4]}]]
  set_output_delay {*}$apb_outside -max 20.0 [concat $apb_out [get_ports {scan_out[4]}]]
  set_output_delay {*}$apb_outside -min 0.0 [concat $apb_out [get_ports {scan_out[4]}]]
} else {
  # stft
  set stft_in [get_ports {stft_data[*] stft_valid stft_first stft_frame[*]}]
  set_input_delay {*}$core_outside -max 4.6 $stft_in
  set_input_delay {*}$core_outside -min 0.0 $stft_in
  set_output_delay {*}$core_outside -max 4.6 [get_ports stft_ready]
  set_output_delay {*}$core_outside -min 0.0 [get_ports stft_ready]

  # mask
  set mask_in [get_ports {mask_data[*] mask_valid mask_first mask_frame[*]}]
  set_input_delay {*}$core_outside -max 6.3 $mask_in
  set_input_delay {*}$core_outside -min 0.0 $mask_in
  set_output_delay {*}$core_outside -max 6.3 [get_ports mask_ready]
  set_output_delay {*}$core_outside -min 0.0 [get_ports mask_ready]

  # beam
  set beam_out [get_ports {beam_data[*] beam_valid beam_first}]
  set_input_delay {*}$core_outside -max 5.1 [get_ports beam_ready]
  set_input_delay {*}$core_outside -min 0.0 [get_ports beam_ready]
  set_output_delay {*}$core_outside -max 5.1 $beam_out
  set_output_delay {*}$core_outside -min 0.0 $beam_out

  # apb
  set_input_delay {*}$apb_outside -max 20.0 $apb_in
  set_input_delay {*}$apb_outside -min 0.0 $apb_in
  set_output_delay {*}$apb_outside -max 20.0 $apb_out
  set_output_delay {*}$apb_outside -min 0.0 $apb_out

  # scan_en and test_mode hold still in func; with no budget outside, the flow times their
  # trees against what the slices' own views ask at their pins
  set_input_delay {*}$core_outside -max 0.0 [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en test_mode}]

  # scan ports at 40% of their clock's period, as in shift
  set test_budget [expr {0.4 * $clk_period}]
  set apb_test_budget [expr {0.4 * $pclk_period}]
  set_input_delay {*}$core_outside -max $test_budget $core_scan_in
  set_input_delay {*}$core_outside -min 0.0 $core_scan_in
  set_output_delay {*}$core_outside -max $test_budget $core_scan_out
  set_output_delay {*}$core_outside -min 0.0 $core_scan_out
  set_input_delay {*}$apb_outside -max $apb_test_budget [get_ports {scan_in[4]}]
  set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[4]}]
  set_output_delay {*}$apb_outside -max $apb_test_budget [get_ports {scan_out[4]}]
  set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[4]}]
}

# resets, in every mode: rst_n and presetn are asynchronous and reach only their reset
# synchronizers (rst_ctrl), so each gets a bound of one clk period of func in place of a budget, and
# no hold or removal relation to either clock; in shift the tester holds them at 1 while the chains
# shift, so no release falls near a shift edge
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
