module recip_sqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sqrt_start,
  input  logic [35:0] sqrt_operand,
  input  logic        sqrt_chain,
  input  logic        recip_start,
  input  logic [35:0] recip_operand,
  output logic [17:0] root,
  output logic [14:0] dm,
  output logic [5:0]  n,
  output logic        busy
);

  logic        sqrt_active;
  logic [4:0]  sqrt_count;
  logic        chain;
  logic        chain_go;
  logic [35:0] radicand;
  logic [19:0] remainder;
  logic [21:0] remainder_shifted;
  logic [19:0] trial;
  logic [19:0] remainder_next;
  logic        root_bit;
  logic        sqrt_enable;
  logic        sqrt_clk;

  logic        recip_active;
  logic [3:0]  recip_count;
  logic [35:0] divisor;
  logic [35:0] partial;
  logic [36:0] partial_shifted;
  logic [36:0] partial_next;
  logic        quotient_bit;
  logic [35:0] recip_x;
  logic [35:0] recip_smear;
  logic [5:0]  recip_bits;
  logic        recip_load;
  logic        recip_enable;
  logic        recip_clk;

  assign busy = sqrt_active | chain_go | recip_active;

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sqrt_active <= 1'b0;
      sqrt_count <= 5'd0;
      chain <= 1'b0;
      chain_go <= 1'b0;
      recip_active <= 1'b0;
      recip_count <= 4'd0;
    end else begin
      chain_go <= sqrt_active & (sqrt_count == 5'd0) & chain;
      if (sqrt_start) begin
        sqrt_active <= 1'b1;
        sqrt_count <= 5'd17;
        chain <= sqrt_chain;
      end else if (sqrt_active) begin
        sqrt_count <= sqrt_count - 5'd1;
        if (sqrt_count == 5'd0) begin
          sqrt_active <= 1'b0;
        end
      end
      if (recip_load) begin
        recip_active <= 1'b1;
        recip_count <= 4'd14;
      end else if (recip_active) begin
        recip_count <= recip_count - 4'd1;
        if (recip_count == 4'd0) begin
          recip_active <= 1'b0;
        end
      end
    end
  end

  // square root, two radicand bits per cycle
  assign remainder_shifted = {remainder, radicand[35:34]};
  assign trial = {root, 2'b01};
  assign root_bit = (remainder_shifted >= {2'b00, trial});
  assign remainder_next = remainder_shifted[19:0] - trial;
  assign sqrt_enable = sqrt_start | sqrt_active;

  clock_gate u_sqrt_gate (
    .clk         (clk),
    .enable      (sqrt_enable),
    .test_enable (scan_en),
    .gated_clk   (sqrt_clk)
  );

  always_ff @(posedge sqrt_clk) begin
    if (sqrt_start) begin
      radicand <= sqrt_operand;
      remainder <= 20'd0;
      root <= 18'd0;
    end else begin
      radicand <= {radicand[33:0], 2'b00};
      remainder <= root_bit ? remainder_next : remainder_shifted[19:0];
      root <= {root[16:0], root_bit};
    end
  end

  // reciprocal by restoring division of 2^(n+15) - 1
  assign recip_load = recip_start | chain_go;
  assign recip_x = chain_go ? {18'd0, root} : recip_operand;

  always_comb begin
    recip_smear = recip_x;
    for (int i = 34; i >= 0; i--) begin
      recip_smear[i] = recip_smear[i + 1] | recip_x[i];
    end
  end

  always_comb begin
    recip_bits = 6'd0;
    for (int i = 0; i < 36; i++) begin
      if (recip_x[i]) begin
        recip_bits = 6'(i);
      end
    end
  end

  assign partial_shifted = {partial, 1'b1};
  assign partial_next = partial_shifted - {1'b0, divisor};
  assign quotient_bit = ~partial_next[36];
  assign recip_enable = recip_load | recip_active;

  clock_gate u_recip_gate (
    .clk         (clk),
    .enable      (recip_enable),
    .test_enable (scan_en),
    .gated_clk   (recip_clk)
  );

  always_ff @(posedge recip_clk) begin
    if (recip_load) begin
      divisor <= recip_x;
      partial <= {1'b0, recip_smear[35:1]};
      n <= recip_bits;
      dm <= 15'd0;
    end else begin
      partial <= quotient_bit ? partial_next[35:0] : partial_shifted[35:0];
      dm <= {dm[13:0], quotient_bit};
    end
  end

endmodule
