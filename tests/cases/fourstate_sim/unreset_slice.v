// bf_slice netlist whose wgt_valid flop has its reset tied off, so it holds X after reset
module bf_slice (clk, rst_n, scan_en, test_mode, scan_in, scan_out, bin_valid, bin_first, bin_data,
  bin_credit, wgt_valid, wgt_first, wgt_data, wgt_credit);
  input clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input [3:0] scan_in;
  output [3:0] scan_out;
  input bin_valid;
  input bin_first;
  input [7:0] bin_data;
  output bin_credit;
  output wgt_valid;
  output wgt_first;
  output [7:0] wgt_data;
  input wgt_credit;
  wire one;
  wire zero;

  sg13g2_tiehi tie_high (.L_HI(one));
  sg13g2_tielo tie_low (.L_LO(zero));
  sg13g2_dfrbpq_1 credit_reg (.CLK(clk), .D(bin_valid), .RESET_B(rst_n), .Q(bin_credit));
  sg13g2_dfrbpq_1 first_reg (.CLK(clk), .D(wgt_credit), .RESET_B(rst_n), .Q(wgt_first));
  sg13g2_dfrbpq_1 valid_reg (.CLK(clk), .D(wgt_valid), .RESET_B(one), .Q(wgt_valid));
  assign scan_out = {4{zero}};
  assign wgt_data = {8{zero}};
endmodule
