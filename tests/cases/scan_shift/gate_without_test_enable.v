// bf_slice netlist with two registers on each chain; the clock gate of chain 2 has its test
// enable tied low, so that register holds in shift and the pattern never reaches scan_out[2]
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
  wire [3:0] middle;
  wire gated_clk;
  wire zero;

  sg13g2_tielo tie_low (.L_LO(zero));
  sg13g2_slgcp_1 clock_gate (.CLK(clk), .GATE(bin_valid), .SCE(zero), .GCLK(gated_clk));

  sg13g2_sdfrbpq_1 chain0_a (.CLK(clk), .D(bin_valid), .SCD(scan_in[0]), .SCE(scan_en), .RESET_B(rst_n), .Q(middle[0]));
  sg13g2_sdfrbpq_1 chain0_b (.CLK(clk), .D(middle[0]), .SCD(middle[0]), .SCE(scan_en), .RESET_B(rst_n), .Q(scan_out[0]));
  sg13g2_sdfrbpq_1 chain1_a (.CLK(clk), .D(bin_first), .SCD(scan_in[1]), .SCE(scan_en), .RESET_B(rst_n), .Q(middle[1]));
  sg13g2_sdfrbpq_1 chain1_b (.CLK(clk), .D(middle[1]), .SCD(middle[1]), .SCE(scan_en), .RESET_B(rst_n), .Q(scan_out[1]));
  sg13g2_sdfrbpq_1 chain2_a (.CLK(clk), .D(wgt_credit), .SCD(scan_in[2]), .SCE(scan_en), .RESET_B(rst_n), .Q(middle[2]));
  sg13g2_sdfrbpq_1 chain2_b (.CLK(gated_clk), .D(middle[2]), .SCD(middle[2]), .SCE(scan_en), .RESET_B(rst_n), .Q(scan_out[2]));
  sg13g2_sdfrbpq_1 chain3_a (.CLK(clk), .D(bin_data[0]), .SCD(scan_in[3]), .SCE(scan_en), .RESET_B(rst_n), .Q(middle[3]));
  sg13g2_sdfrbpq_1 chain3_b (.CLK(clk), .D(middle[3]), .SCD(middle[3]), .SCE(scan_en), .RESET_B(rst_n), .Q(scan_out[3]));

  assign bin_credit = scan_out[0];
  assign wgt_valid = scan_out[1];
  assign wgt_first = scan_out[2];
  assign wgt_data = {8{zero}};
endmodule
