module cov_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [7:0]         weight,
  input  logic [3:0]         shift,
  input  logic [63:0]        read_data,
  input  logic signed [32:0] product,
  input  logic               scan_word,
  input  logic               scan_first,
  input  logic               exponent_load,
  input  logic signed [8:0]  power_exponent,
  input  logic               datapath_enable,
  input  logic               tag_valid,
  input  logic               tag_part,
  input  logic               tag_diagonal,
  input  logic [2:0]         tag_index,
  input  logic               finish,
  output logic [63:0]        write_data,
  output logic signed [6:0]  norm_shift,
  output logic               zero
);

  localparam int TagValid = 5;
  localparam int TagPart = 4;
  localparam int TagDiagonal = 3;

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
  logic [6:0]         r_amount;
  logic [6:0]         p_amount;

  logic               pipe_clk;
  logic [31:0]        stored;
  logic [31:0]        r_shifted_next;
  logic               r_round_next;
  logic [31:0]        p_shifted_next;
  logic               p_round_next;
  logic [31:0]        r_shifted;
  logic               r_round;
  logic [31:0]        p_shifted;
  logic               p_round;
  logic [32:0]        r_1;
  logic [32:0]        r_2;
  logic [32:0]        r_3;
  logic [32:0]        r_4;
  logic signed [32:0] difference;
  logic signed [1:0]  round_difference;
  logic signed [36:0] partial_low;
  logic signed [36:0] partial_high;
  logic signed [40:0] weighted;
  logic signed [33:0] scaled_next;
  logic signed [33:0] scaled;
  logic [31:0]        result;
  logic [31:0]        result_word;
  logic [5:0]         tag_1;
  logic [5:0]         tag_2;
  logic [5:0]         tag_3;
  logic [5:0]         tag_4;
  logic [5:0]         tag_5;

  logic               low_clk;
  logic               high_clk;
  logic [31:0]        write_low;
  logic [31:0]        write_high;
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

  // update pipeline, one part of a word per cycle
  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // bit 31 of a diagonal value belongs to the exponent
  assign stored = tag_part ? {read_data[63] && !tag_diagonal, read_data[62:32]} : {read_data[31] && !tag_diagonal, read_data[30:0]};

  round_shift #(
    .InWidth  (32),
    .OutWidth (32)
  ) u_r_shift (
    .value   (stored),
    .amount  (r_amount),
    .shifted (r_shifted_next),
    .round   (r_round_next)
  );

  round_shift #(
    .InWidth  (33),
    .OutWidth (32)
  ) u_p_shift (
    .value   (product),
    .amount  (p_amount),
    .shifted (p_shifted_next),
    .round   (p_round_next)
  );

  // tags follow each part down the pipeline, with the diagonal index in the low bits
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_1 <= 6'd0;
      tag_2 <= 6'd0;
      tag_3 <= 6'd0;
      tag_4 <= 6'd0;
      tag_5 <= 6'd0;
    end else begin
      tag_1 <= {tag_valid, tag_part, tag_diagonal, tag_index};
      tag_2 <= tag_1;
      tag_3 <= tag_2;
      tag_4 <= tag_3;
      tag_5 <= tag_4;
    end
  end

  // r and p stay split into a shifted value and a rounding increment, and the increments of
  // p - r enter the multiplier as one extra row
  always_ff @(posedge pipe_clk) begin
    r_shifted <= r_shifted_next;
    r_round <= r_round_next;
    p_shifted <= p_shifted_next;
    p_round <= p_round_next;
  end

  always_ff @(posedge pipe_clk) begin
    difference <= $signed(p_shifted) - $signed(r_shifted);
    round_difference <= $signed({1'b0, p_round}) - $signed({1'b0, r_round});
    r_1 <= {r_shifted, r_round};
  end

  // (p - r) * m on the two nibbles of m
  always_ff @(posedge pipe_clk) begin
    partial_low <= difference * $signed({1'b0, weight[3:0]}) + round_difference * $signed({1'b0, weight});
    partial_high <= difference * $signed({1'b0, weight[7:4]});
    r_2 <= r_1;
  end

  always_ff @(posedge pipe_clk) begin
    weighted <= partial_low + (partial_high <<< 4);
    r_3 <= r_2;
  end

  // rsh(weighted, 8 + a), with the rounding increment in bit 0 of scaled
  assign scaled_next = $signed(weighted[40:7]) >>> shift;

  always_ff @(posedge pipe_clk) begin
    scaled <= scaled_next;
    r_4 <= r_3;
  end

  assign result = r_4[32:1] + scaled[32:1] + 32'(r_4[0]) + 32'(scaled[0]);
  assign result_word = tag_5[TagDiagonal] ? {new_exponent[tag_5[2:0]], result[30:0]} : result;

  // write word, low part first
  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (tag_5[TagValid] && !tag_5[TagPart]),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  clock_gate u_high_gate (
    .clk         (clk),
    .enable      (tag_5[TagValid] && tag_5[TagPart]),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk) begin
    write_low <= result_word;
  end

  always_ff @(posedge high_clk) begin
    write_high <= result_word;
  end

  assign write_data = {write_high, write_low};

  // new diagonal values and the normalization shift
  clock_gate u_new_bits_gate (
    .clk         (clk),
    .enable      (tag_5[TagValid] && tag_5[TagDiagonal]),
    .test_enable (scan_en),
    .gated_clk   (new_bits_clk)
  );

  always_ff @(posedge new_bits_clk) begin
    new_bits <= (tag_5[2:0] == 3'd0 ? 31'd0 : new_bits) | result[30:0];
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
