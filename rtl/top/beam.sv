module beam (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        head_valid,
  input  logic        head_parity,
  input  logic [3:0]  head_shift,
  input  logic [3:0]  weight_full,
  output logic [1:0]  select_slice,
  output logic [2:0]  select_mic,
  input  logic [31:0] weight,
  input  logic [7:0]  exponent,
  output logic [3:0]  release_buffer,
  output logic        read_request,
  output logic [10:0] read_address,
  input  logic        read_grant,
  input  logic [63:0] read_data,
  input  logic        read_data_valid,
  output logic [7:0]  read_bin,
  output logic        frame_free,
  output logic [31:0] beam_data,
  output logic        beam_valid,
  output logic        beam_first,
  input  logic        beam_ready,
  output logic        frame_taken
);

  localparam logic [2:0] CAPACITY = 3'd5;

  // reads, one bin at a time, at most one word every other cycle
  logic       reading;
  logic       read_pause;
  logic [1:0] read_word;
  logic [2:0] outstanding;
  logic [3:0] read_shift;
  logic       bin_start;
  logic       taken;

  assign bin_start = !reading && head_valid && weight_full[read_bin[1:0]] && outstanding < CAPACITY;
  assign read_request = reading && !read_pause;
  assign read_address = {head_parity, read_bin, read_word};
  assign frame_free = read_grant && read_word == 2'd3 && read_bin == 8'd255;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reading <= 1'b0;
      read_pause <= 1'b0;
      read_word <= '0;
      read_bin <= '0;
      read_shift <= '0;
      outstanding <= '0;
    end else begin
      read_pause <= read_grant;
      if (bin_start) begin
        reading <= 1'b1;
        read_word <= '0;
        if (read_bin == 8'd0) begin
          read_shift <= head_shift;
        end
      end else if (read_grant) begin
        read_word <= read_word + 2'd1;
        if (read_word == 2'd3) begin
          reading <= 1'b0;
          read_bin <= read_bin + 8'd1;
        end
      end
      if (bin_start && !taken) begin
        outstanding <= outstanding + 3'd1;
      end else if (!bin_start && taken) begin
        outstanding <= outstanding - 3'd1;
      end
    end
  end

  // operands, microphone 2b from the word as it arrives and 2b+1 one cycle later
  logic        high_pending;
  logic [31:0] high_half;
  logic        high_clk;
  logic        operand_valid;
  logic [31:0] operand_x;
  logic [2:0]  operand_mic;
  logic [7:0]  operand_bin;
  logic [3:0]  compute_shift;

  assign operand_valid = read_data_valid || high_pending;
  assign operand_x = read_data_valid ? read_data[31:0] : high_half;
  assign select_slice = operand_bin[1:0];
  assign select_mic = operand_mic;

  clock_gate u_high_gate (
    .clk         (clk),
    .enable      (read_data_valid),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge high_clk) begin
    high_half <= read_data[63:32];
  end

  for (genvar s = 0; s < 4; s++) begin : g_release
    assign release_buffer[s] = operand_valid && operand_mic == 3'd7 && operand_bin[1:0] == s;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      high_pending <= 1'b0;
      operand_mic <= '0;
      operand_bin <= '0;
      compute_shift <= '0;
    end else begin
      high_pending <= read_data_valid;
      if (operand_valid) begin
        operand_mic <= operand_mic + 3'd1;
        if (operand_mic == 3'd7) begin
          operand_bin <= operand_bin + 8'd1;
        end
        if (operand_mic == 3'd0 && operand_bin == 8'd0) begin
          compute_shift <= read_shift;
        end
      end
    end
  end

  // stage 1: operands
  logic        stage1_valid;
  logic        stage1_first;
  logic        stage1_last;
  logic [31:0] stage1_x;
  logic [31:0] stage1_w;
  logic [7:0]  stage1_exponent;
  logic [3:0]  stage1_shift;
  logic        stage1_bin_first;
  logic        stage1_bin_last;
  logic        stage1_clk;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage1_valid <= 1'b0;
      stage1_first <= 1'b0;
      stage1_last <= 1'b0;
    end else begin
      stage1_valid <= operand_valid;
      stage1_first <= operand_valid && operand_mic == 3'd0;
      stage1_last <= operand_valid && operand_mic == 3'd7;
    end
  end

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_x <= operand_x;
    stage1_w <= weight;
    stage1_exponent <= exponent;
    stage1_shift <= compute_shift;
    stage1_bin_first <= operand_bin == 8'd0;
    stage1_bin_last <= operand_bin == 8'd255;
  end

  // stage 2: products of conj(w) and x, each split on the byte boundary of x because a
  // whole 16 by 16 product does not fit in one cycle
  logic signed [15:0] w_re;
  logic signed [15:0] w_im;
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic               stage2_valid;
  logic               stage2_first;
  logic               stage2_last;
  logic signed [23:0] high_rr;
  logic signed [23:0] high_ii;
  logic signed [23:0] high_ri;
  logic signed [23:0] high_ir;
  logic signed [24:0] low_rr;
  logic signed [24:0] low_ii;
  logic signed [24:0] low_ri;
  logic signed [24:0] low_ir;
  logic [7:0]         stage2_exponent;
  logic [3:0]         stage2_shift;
  logic               stage2_bin_first;
  logic               stage2_bin_last;
  logic               stage2_clk;

  assign w_re = stage1_w[15:0];
  assign w_im = stage1_w[31:16];
  assign x_re = stage1_x[15:0];
  assign x_im = stage1_x[31:16];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage2_valid <= 1'b0;
      stage2_first <= 1'b0;
      stage2_last <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_first <= stage1_first;
      stage2_last <= stage1_last;
    end
  end

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    high_rr <= w_re * $signed(x_re[15:8]);
    high_ii <= w_im * $signed(x_im[15:8]);
    high_ri <= w_re * $signed(x_im[15:8]);
    high_ir <= w_im * $signed(x_re[15:8]);
    low_rr <= w_re * $signed({1'b0, x_re[7:0]});
    low_ii <= w_im * $signed({1'b0, x_im[7:0]});
    low_ri <= w_re * $signed({1'b0, x_im[7:0]});
    low_ir <= w_im * $signed({1'b0, x_re[7:0]});
    stage2_exponent <= stage1_exponent;
    stage2_shift <= stage1_shift;
    stage2_bin_first <= stage1_bin_first;
    stage2_bin_last <= stage1_bin_last;
  end

  // stage 3: exact sum over the eight microphones
  logic signed [35:0] sum_re;
  logic signed [35:0] sum_im;
  logic signed [35:0] total_re;
  logic signed [35:0] total_im;
  logic signed [35:0] accumulator_re;
  logic signed [35:0] accumulator_im;
  logic               accumulator_clk;

  assign sum_re = (36'(high_rr) <<< 8) + 36'(low_rr) + (36'(high_ii) <<< 8) + 36'(low_ii);
  assign sum_im = (36'(high_ri) <<< 8) + 36'(low_ri) - (36'(high_ir) <<< 8) - 36'(low_ir);
  assign total_re = (stage2_first ? 36'sd0 : accumulator_re) + sum_re;
  assign total_im = (stage2_first ? 36'sd0 : accumulator_im) + sum_im;

  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    accumulator_re <= total_re;
    accumulator_im <= total_im;
  end

  // result and its shift
  // we - 15 - s is clamped to [-40, 16] and applied as a right shift of the value moved 16 places
  // left, which gives the same result after saturation and needs only one shifter
  logic signed [9:0] shift;
  logic signed [9:0] shift_clamped;
  logic [5:0]        shift_amount;
  logic              result_valid;
  logic signed [35:0] result_re;
  logic signed [35:0] result_im;
  logic [5:0]        result_amount;
  logic              result_first;
  logic              result_last;
  logic              result_clk;

  assign shift = 10'($signed(stage2_exponent)) - 10'sd15 - $signed({6'd0, stage2_shift});
  assign shift_clamped = shift > 10'sd16 ? 10'sd16 : (shift < -10'sd40 ? -10'sd40 : shift);
  assign shift_amount = 6'(10'sd16 - shift_clamped);

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (stage2_valid && stage2_last),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_re <= total_re;
    result_im <= total_im;
    result_amount <= shift_amount;
    result_first <= stage2_bin_first;
    result_last <= stage2_bin_last;
  end

  // scaling, I in the first cycle and Q in the second through one shifter
  logic               second_half;
  logic signed [35:0] scale_operand;
  logic signed [52:0] scale_input;
  logic               scaled_valid;
  logic               scaled_second;
  logic signed [52:0] scaled;
  logic               scaled_clk;
  logic signed [52:0] rounded;
  logic [15:0]        saturated;
  logic [15:0]        result_i;
  logic               result_i_clk;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      result_valid <= 1'b0;
      second_half <= 1'b0;
      scaled_valid <= 1'b0;
      scaled_second <= 1'b0;
    end else begin
      result_valid <= stage2_valid && stage2_last;
      second_half <= result_valid;
      scaled_valid <= result_valid || second_half;
      scaled_second <= second_half;
    end
  end

  assign scale_operand = second_half ? result_im : result_re;
  assign scale_input = {scale_operand, 17'd0};

  clock_gate u_scaled_gate (
    .clk         (clk),
    .enable      (result_valid || second_half),
    .test_enable (scan_en),
    .gated_clk   (scaled_clk)
  );

  always_ff @(posedge scaled_clk) begin
    scaled <= scale_input >>> result_amount;
  end

  // round half up: one guard bit was kept below the result
  assign rounded = (scaled + 53'sd1) >>> 1;
  assign saturated = rounded > 53'sd32767 ? 16'h7FFF : (rounded < -53'sd32768 ? 16'h8000 : rounded[15:0]);

  clock_gate u_result_i_gate (
    .clk         (clk),
    .enable      (scaled_valid && !scaled_second),
    .test_enable (scan_en),
    .gated_clk   (result_i_clk)
  );

  always_ff @(posedge result_i_clk) begin
    result_i <= saturated;
  end

  // output FIFO and output register
  wire [33:0] fifo [4];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  fifo_count;
  logic        push;
  logic        pop;
  logic        output_free;
  logic        output_last;
  logic        output_clk;

  assign push = scaled_valid && scaled_second;
  assign taken = beam_valid && beam_ready;
  assign output_free = !beam_valid || beam_ready;
  assign pop = output_free && fifo_count != 3'd0;

  // the frame count takes the last beat one cycle late, to keep beam_ready off its adder
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_taken <= 1'b0;
    end else begin
      frame_taken <= taken && output_last;
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic entry_clk;
    logic [33:0] value;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {result_last, result_first, saturated, result_i};
    end

    assign fifo[e] = value;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
      beam_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (push && !pop) begin
        fifo_count <= fifo_count + 3'd1;
      end else if (!push && pop) begin
        fifo_count <= fifo_count - 3'd1;
      end
      if (output_free) begin
        beam_valid <= fifo_count != 3'd0;
      end
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      beam_data <= '0;
      beam_first <= 1'b0;
      output_last <= 1'b0;
    end else begin
      beam_data <= fifo[read_pointer][31:0];
      beam_first <= fifo[read_pointer][32];
      output_last <= fifo[read_pointer][33];
    end
  end

endmodule
