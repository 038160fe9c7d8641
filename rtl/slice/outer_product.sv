module outer_product (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               enable,
  input  logic [255:0]       vector,
  input  logic [3:0]         left_index,
  input  logic [3:0]         right_index,
  input  logic               negate,
  input  logic               second,
  output logic signed [32:0] product
);

  logic               pipe_clk;
  logic signed [16:0] left;
  logic signed [15:0] right;
  logic               second_1;
  logic               second_2;
  logic               second_3;
  logic signed [25:0] low;
  logic signed [24:0] high;
  logic signed [32:0] term;
  logic signed [32:0] first_term;
  logic               product_clk;

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // one 16x16 product a cycle and two of them summed into each part, re = Ii Ij + Qi Qj and
  // im = Qi Ij + (-Ii) Qj, with each index selecting a mic and its I or Q half
  always_ff @(posedge pipe_clk) begin
    if (negate) begin
      left <= -$signed(vector[16*left_index +: 16]);
    end else begin
      left <= $signed(vector[16*left_index +: 16]);
    end
    right <= vector[16*right_index +: 16];
    second_1 <= second;
  end

  always_ff @(posedge pipe_clk) begin
    low <= left * $signed({1'b0, right[7:0]});
    high <= left * $signed(right[15:8]);
    second_2 <= second_1;
  end

  always_ff @(posedge pipe_clk) begin
    term <= low + (high <<< 8);
    second_3 <= second_2;
  end

  always_ff @(posedge pipe_clk) begin
    if (!second_3) begin
      first_term <= term;
    end
  end

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (enable && second_3),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= first_term + term;
  end

endmodule
