set utilization_target 52.0
set max_signal_layer Metal5

# instance pattern, orientation, core edges it must touch
set macro_targets {
  {*u_cov_speech* MX {south}}
  {*u_cov_noise* MX {south}}
  {*u_weights* R0 {north east}}
}

# ports, edge, condition on the pin centre (x, y), meaning
set pin_targets {
  {{*} north {$x < [left *u_weights*]} "west of u_weights"}
}

# chains of each clock by scan port bit
set scan_targets {clk {0 1 2 3}}
