# a clock and a budget on a port that the slice does not have; the outputs keep no delay
create_clock -name clk -period 11.428 [get_ports clk]
set_input_delay 6.5 -clock clk [get_ports bin_strobe]
