set utilization_target none
set max_signal_layer TopMetal1
set notch {0.6 0.55}
set channel_limit 40.0

# instance pattern, orientation, core edges it must touch
set macro_targets {
  {*u_slice0 MX {north}}
  {*u_slice1 R0 {south}}
  {*u_slice2 R0 {south}}
  {*u_slice3 R0 {south east}}
  {*u_frame_buf* R0 {north west}}
  {*u_mask_buf* MX {}}
}

# neighbouring slices and the axis of the channel between them
set channel_targets {
  {*u_slice1 *u_slice2 x}
  {*u_slice2 *u_slice3 x}
  {*u_slice1 *u_slice0 y}
  {*u_slice2 *u_slice0 y}
}

# ports, edge, condition on the pin centre (x, y), meaning; the first entry that names a port
# holds it, and ? stands for a bus bracket
set pin_targets {
  {{stft_* beam_*} west {$y > [top *u_slice1]} "alongside the top logic"}
  {{rst_n scan_en test_mode scan_in?[0-4]? scan_out?[0-4]?} west {$y < [bottom *u_slice0]} "below the top logic"}
  {{clk} south {$x > [right *u_slice1] && $x < [left *u_slice2]} "below the channel between u_slice1 and u_slice2"}
  {{pclk presetn mask_* paddr* psel penable pwrite pwdata* pstrb* pprot* prdata* pready pslverr}
    south {$x < [left *u_slice1]} "at the corridor mouth"}
  {{scan_in* scan_out*} south {($x > [right *u_slice1] && $x < [left *u_slice2])
    || ($x > [right *u_slice2] && $x < [left *u_slice3])} "at the mouths of the south-row channels"}
}

# chains of each clock by scan port bit, and the slice chains through retiming registers
set scan_targets {clk {0 1 2 3} pclk {4}}
set slice_chains {*u_slice0 5 *u_slice1 9 *u_slice2 13 *u_slice3 17}
