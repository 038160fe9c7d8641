module bf_slice (bin_valid,
    clk,
    test_mode,
    wgt_valid);
 input bin_valid;
 input clk;
 input test_mode;
 output wgt_valid;

 wire bin_valid_q;

 sg13g2_dfrbpq_1 bin_valid_reg (.CLK(clk),
    .D(bin_valid),
    .RESET_B(1'b1),
    .Q(bin_valid_q));
 sg13g2_buf_4 output_buffer (.A(bin_valid_q),
    .X(wgt_valid));
endmodule
