// tiny level for scripts/power_tally.py: a clock buffer, a clock gate, two registers (one behind the gate), logic
module tiny (clk, en, d, q0, q1);
 input clk;
 input en;
 input d;
 output q0;
 output q1;
 wire clk_buf;
 wire gclk;
 wire n1;
 sg13g2_buf_16 clkbuf_0_clk (.A(clk),
    .X(clk_buf));
 sg13g2_slgcp_1 \u_unit.u_gate.u_cell  (.GATE(en),
    .SCE(1'b0),
    .CLK(clk_buf),
    .GCLK(gclk));
 sg13g2_sdfrbpq_1 \u_unit.r0$_DFF_P_  (.Q(q0),
    .CLK(clk_buf),
    .RESET_B(1'b1),
    .SCD(1'b0),
    .D(n1),
    .SCE(1'b0));
 sg13g2_sdfrbpq_1 \u_unit.r1$_DFF_P_  (.Q(q1),
    .CLK(gclk),
    .RESET_B(1'b1),
    .SCD(1'b0),
    .D(d),
    .SCE(1'b0));
 sg13g2_inv_1 _1_ (.A(d),
    .Y(n1));
endmodule
