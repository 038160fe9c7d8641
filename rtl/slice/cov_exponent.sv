module cov_exponent (
  input  logic              clk,
  input  logic              scan_en,
  input  logic [63:0]       read_data,
  input  logic              scan_word,
  input  logic              scan_first,
  input  logic              exponent_load,
  input  logic signed [8:0] power_exponent,
  input  logic              diagonal_valid,
  input  logic              diagonal_first,
  input  logic [30:0]       diagonal_value,
  input  logic              finish,
  output logic [7:0]        new_exponent_bits,
  output logic [6:0]        r_amount,
  output logic [6:0]        p_amount,
  output logic signed [6:0] norm_shift,
  output logic              zero
);

  logic               scan_clk;
  logic [30:0]        diagonal_bits;
  logic signed [7:0]  exponent;
  logic               exponent_clk;
  logic [4:0]         diagonal_length;
  logic signed [9:0]  diagonal_sum;
  logic               diagonal_empty;
  logic signed [9:0]  diagonal_exponent;
  logic signed [8:0]  new_exponent;
  logic signed [10:0] r_offset;
  logic signed [9:0]  p_offset;
  logic               new_bits_clk;
  logic [30:0]        new_bits;
  logic [4:0]         new_length;
  logic               norm_clk;

  // the largest old diagonal value has the bit length of the OR of all of them
  clock_gate u_scan_gate (
    .clk         (clk),
    .enable      (scan_word),
    .test_enable (scan_en),
    .gated_clk   (scan_clk)
  );

  always_ff @(posedge scan_clk) begin
    diagonal_bits <= (scan_first ? 31'd0 : diagonal_bits) | read_data[62:32] | read_data[30:0];
    exponent <= {read_data[63], read_data[31], exponent[7:2]};
  end

  // new exponent and shift amounts, settled over the three enabled cycles
  bit_length #(
    .Width       (31),
    .LengthWidth (5)
  ) u_diagonal_length (
    .value  (diagonal_bits),
    .length (diagonal_length)
  );

  clock_gate u_exponent_gate (
    .clk         (clk),
    .enable      (exponent_load),
    .test_enable (scan_en),
    .gated_clk   (exponent_clk)
  );

  assign diagonal_exponent = (diagonal_empty || diagonal_sum < -10'sd32) ? -10'sd32 : diagonal_sum;
  assign r_offset = 11'sd32 + new_exponent - exponent;
  assign p_offset = 10'sd32 + new_exponent;
  assign new_exponent_bits = new_exponent[7:0];

  always_ff @(posedge exponent_clk) begin
    diagonal_sum <= $signed({5'd0, diagonal_length}) + exponent - 10'sd30;
    diagonal_empty <= diagonal_bits == 31'd0;
    new_exponent <= 9'(diagonal_exponent > power_exponent ? diagonal_exponent : power_exponent);
    if (r_offset < 0) begin
      r_amount <= 7'd0;
    end else if (r_offset > 64) begin
      r_amount <= 7'd64;
    end else begin
      r_amount <= 7'(r_offset);
    end
    if (p_offset > 65) begin
      p_amount <= 7'd65;
    end else begin
      p_amount <= 7'(p_offset);
    end
  end

  // new diagonal values and the normalization shift
  clock_gate u_new_bits_gate (
    .clk         (clk),
    .enable      (diagonal_valid),
    .test_enable (scan_en),
    .gated_clk   (new_bits_clk)
  );

  always_ff @(posedge new_bits_clk) begin
    new_bits <= (diagonal_first ? 31'd0 : new_bits) | diagonal_value;
  end

  bit_length #(
    .Width       (31),
    .LengthWidth (5)
  ) u_new_length (
    .value  (new_bits),
    .length (new_length)
  );

  clock_gate u_norm_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (norm_clk)
  );

  always_ff @(posedge norm_clk) begin
    norm_shift <= $signed({2'd0, new_length}) - 7'sd14;
    zero <= new_bits == 31'd0;
  end

endmodule
