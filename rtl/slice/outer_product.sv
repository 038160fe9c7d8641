module outer_product (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               enable,
  input  logic [255:0]       vector,
  input  logic [2:0]         first_index,
  input  logic [2:0]         second_index,
  input  logic               imaginary,
  output logic signed [32:0] product
);

  logic               pipe_clk;
  logic [31:0]        first;
  logic [31:0]        second;
  logic signed [15:0] left_a;
  logic signed [15:0] right_a;
  logic signed [16:0] left_b;
  logic signed [15:0] right_b;
  logic signed [24:0] low_a;
  logic signed [24:0] high_a;
  logic signed [25:0] low_b;
  logic signed [25:0] high_b;

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  assign first = vector[32*first_index +: 32];
  assign second = vector[32*second_index +: 32];

  // re = Ii Ij + Qi Qj, im = Qi Ij + (-Ii) Qj
  always_ff @(posedge pipe_clk) begin
    left_a <= imaginary ? first[31:16] : first[15:0];
    right_a <= second[15:0];
    if (imaginary) begin
      left_b <= -$signed(first[15:0]);
    end else begin
      left_b <= $signed(first[31:16]);
    end
    right_b <= second[31:16];
  end

  // both products split on the bytes of the right operands
  always_ff @(posedge pipe_clk) begin
    low_a <= left_a * $signed({1'b0, right_a[7:0]});
    high_a <= left_a * $signed(right_a[15:8]);
    low_b <= left_b * $signed({1'b0, right_b[7:0]});
    high_b <= left_b * $signed(right_b[15:8]);
  end

  always_ff @(posedge pipe_clk) begin
    product <= low_a + low_b + ((high_a + high_b) <<< 8);
  end

endmodule
