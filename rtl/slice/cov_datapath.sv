module cov_datapath (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               enable,
  input  logic [63:0]        noise_read_data,
  input  logic [63:0]        speech_read_data,
  input  logic signed [32:0] product,
  input  logic [6:0]         noise_r_amount,
  input  logic [6:0]         noise_p_amount,
  input  logic [6:0]         speech_r_amount,
  input  logic [6:0]         speech_p_amount,
  input  logic [7:0]         noise_weight,
  input  logic [7:0]         speech_weight,
  input  logic [3:0]         noise_shift,
  input  logic [3:0]         speech_shift,
  input  logic [7:0]         noise_exponent_bits,
  input  logic [7:0]         speech_exponent_bits,
  input  logic               tag_valid,
  input  logic               tag_speech,
  input  logic               tag_part,
  input  logic               tag_diagonal,
  input  logic [2:0]         tag_index,
  output logic [63:0]        noise_write_data,
  output logic [63:0]        speech_write_data,
  output logic               noise_diagonal,
  output logic               speech_diagonal,
  output logic               diagonal_first,
  output logic [30:0]        diagonal_value
);

  localparam int TagValid = 6;
  localparam int TagSpeech = 5;
  localparam int TagPart = 4;
  localparam int TagDiagonal = 3;

  logic [5:0]         pipe_clk;
  logic [63:0]        read_data;
  logic [31:0]        stored;
  logic [6:0]         r_amount;
  logic [6:0]         p_amount;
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
  logic [7:0]         weight;
  logic signed [36:0] partial_low;
  logic signed [36:0] partial_high;
  logic signed [40:0] weighted;
  logic [3:0]         shift;
  logic signed [33:0] scaled_next;
  logic signed [33:0] scaled;
  logic [31:0]        result;
  logic [7:0]         exponent_bits;
  logic [31:0]        result_word;
  logic [6:0]         tag_1;
  logic [6:0]         tag_2;
  logic [6:0]         tag_3;
  logic [6:0]         tag_4;
  logic [6:0]         tag_5;
  logic               noise_low_clk;
  logic               noise_high_clk;
  logic               speech_low_clk;
  logic               speech_high_clk;
  logic [31:0]        noise_low;
  logic [31:0]        noise_high;
  logic [31:0]        speech_low;
  logic [31:0]        speech_high;

  // one gate a pipeline stage, all on the same enable, so that each stage's branch of the clock tree
  // stays short; one gate for all 400 registers set the slice's clock insertion delay
  for (genvar stage = 0; stage < 6; stage++) begin : g_pipe
    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (pipe_clk[stage])
    );
  end

  // the two matrices take alternate cycles, and bit 31 of a diagonal value belongs to the exponent
  assign read_data = tag_speech ? speech_read_data : noise_read_data;
  assign stored = tag_part ? {read_data[63] && !tag_diagonal, read_data[62:32]} : {read_data[31] && !tag_diagonal, read_data[30:0]};
  assign r_amount = tag_speech ? speech_r_amount : noise_r_amount;
  assign p_amount = tag_speech ? speech_p_amount : noise_p_amount;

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
  always_ff @(posedge pipe_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      tag_1 <= 7'd0;
      tag_2 <= 7'd0;
      tag_3 <= 7'd0;
      tag_4 <= 7'd0;
      tag_5 <= 7'd0;
    end else begin
      tag_1 <= {tag_valid, tag_speech, tag_part, tag_diagonal, tag_index};
      tag_2 <= tag_1;
      tag_3 <= tag_2;
      tag_4 <= tag_3;
      tag_5 <= tag_4;
    end
  end

  // r and p stay split into a shifted value and a rounding increment, and the increments of
  // p - r enter the multiplier as one extra row
  always_ff @(posedge pipe_clk[1]) begin
    r_shifted <= r_shifted_next;
    r_round <= r_round_next;
    p_shifted <= p_shifted_next;
    p_round <= p_round_next;
  end

  always_ff @(posedge pipe_clk[2]) begin
    difference <= $signed(p_shifted) - $signed(r_shifted);
    round_difference <= $signed({1'b0, p_round}) - $signed({1'b0, r_round});
    r_1 <= {r_shifted, r_round};
  end

  // (p - r) * m on the two nibbles of m
  assign weight = tag_2[TagSpeech] ? speech_weight : noise_weight;

  always_ff @(posedge pipe_clk[3]) begin
    partial_low <= difference * $signed({1'b0, weight[3:0]}) + round_difference * $signed({1'b0, weight});
    partial_high <= difference * $signed({1'b0, weight[7:4]});
    r_2 <= r_1;
  end

  always_ff @(posedge pipe_clk[4]) begin
    weighted <= partial_low + (partial_high <<< 4);
    r_3 <= r_2;
  end

  // rsh(weighted, 8 + a), with the rounding increment in bit 0 of scaled
  assign shift = tag_4[TagSpeech] ? speech_shift : noise_shift;
  assign scaled_next = $signed(weighted[40:7]) >>> shift;

  always_ff @(posedge pipe_clk[5]) begin
    scaled <= scaled_next;
    r_4 <= r_3;
  end

  assign result = r_4[32:1] + scaled[32:1] + 32'(r_4[0]) + 32'(scaled[0]);
  assign exponent_bits = tag_5[TagSpeech] ? speech_exponent_bits : noise_exponent_bits;
  assign result_word = tag_5[TagDiagonal] ? {exponent_bits[tag_5[2:0]], result[30:0]} : result;

  // write words, low part first
  clock_gate u_noise_low_gate (
    .clk         (clk),
    .enable      (tag_5[TagValid] && !tag_5[TagSpeech] && !tag_5[TagPart]),
    .test_enable (scan_en),
    .gated_clk   (noise_low_clk)
  );

  clock_gate u_noise_high_gate (
    .clk         (clk),
    .enable      (tag_5[TagValid] && !tag_5[TagSpeech] && tag_5[TagPart]),
    .test_enable (scan_en),
    .gated_clk   (noise_high_clk)
  );

  clock_gate u_speech_low_gate (
    .clk         (clk),
    .enable      (tag_5[TagValid] && tag_5[TagSpeech] && !tag_5[TagPart]),
    .test_enable (scan_en),
    .gated_clk   (speech_low_clk)
  );

  clock_gate u_speech_high_gate (
    .clk         (clk),
    .enable      (tag_5[TagValid] && tag_5[TagSpeech] && tag_5[TagPart]),
    .test_enable (scan_en),
    .gated_clk   (speech_high_clk)
  );

  always_ff @(posedge noise_low_clk) begin
    noise_low <= result_word;
  end

  always_ff @(posedge noise_high_clk) begin
    noise_high <= result_word;
  end

  always_ff @(posedge speech_low_clk) begin
    speech_low <= result_word;
  end

  always_ff @(posedge speech_high_clk) begin
    speech_high <= result_word;
  end

  assign noise_write_data = {noise_high, noise_low};
  assign speech_write_data = {speech_high, speech_low};

  // new diagonal values for the normalization shift
  assign noise_diagonal = tag_5[TagValid] && tag_5[TagDiagonal] && !tag_5[TagSpeech];
  assign speech_diagonal = tag_5[TagValid] && tag_5[TagDiagonal] && tag_5[TagSpeech];
  assign diagonal_first = tag_5[2:0] == 3'd0;
  assign diagonal_value = result[30:0];

endmodule
