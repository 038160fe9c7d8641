module mac_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // operation in stage 1
  input  logic        op_mac,
  input  logic        op_scale,
  input  logic        op_e0,
  input  logic [3:0]  op_a_src,
  input  logic        op_conj_a,
  input  logic [2:0]  op_b_src,
  input  logic        op_conj_b,
  input  logic [15:0] op_scalar,
  input  logic [5:0]  op_amount,
  input  logic        op_first,
  input  logic        op_last,
  input  logic        op_subtract,
  input  logic [2:0]  op_member,
  input  logic        op_group_first,
  input  logic [2:0]  op_capture,
  input  logic        op_readout_group,
  input  logic [5:0]  op_readout_shift,
  input  logic        op_readout_wide,
  input  logic [1:0]  op_write_bank,
  input  logic [5:0]  op_write_address,

  // operand sources
  input  logic [31:0] l_data,
  input  logic [31:0] yc_data,
  input  logic [31:0] v_data,
  input  logic [31:0] fifo_data,
  input  logic [17:0] root,
  input  logic [3:0]  loading,
  output logic [31:0] a_word,

  // scratch write in stage 5
  output logic        write_enable,
  output logic [1:0]  write_bank,
  output logic [5:0]  write_address,
  output logic [31:0] write_data,
  output logic        set_e0,

  // writes still in stages 2 to 4
  output logic [2:0]  pending_write,
  output logic [2:0]  pending_e0,
  output logic [5:0]  pending_bank,
  output logic [17:0] pending_address,

  // accumulator results in stage 6
  output logic        capture,
  output logic [2:0]  capture_type,
  output logic [39:0] accumulator_re,
  output logic [5:0]  group_bits,
  output logic        group_nonzero
);

  localparam logic [3:0] SRC_GROUP = 4'd4;
  localparam logic [3:0] SRC_ROOT = 4'd5;
  localparam logic [3:0] SRC_ROOT_HIGH = 4'd6;
  localparam logic [3:0] SRC_ROOT_LOW = 4'd7;
  localparam logic [3:0] SRC_DELTA = 4'd8;

  localparam logic [2:0] B_V = 3'd0;
  localparam logic [2:0] B_YC = 3'd1;
  localparam logic [2:0] B_A = 3'd2;
  localparam logic [2:0] B_SCALAR = 3'd3;
  localparam logic [2:0] B_GAIN = 3'd4;

  localparam logic [1:0] BANK_GAIN = 2'd3;
  localparam logic [2:0] CAPTURE_BANK = 3'd1;
  localparam logic [2:0] CAPTURE_PIVOT = 3'd2;

  // stage 1: operand select and group readout
  logic [79:0]        bank [8];
  logic [79:0]        bank_word;
  logic [5:0]         readout_amount;
  logic [5:0]         group_bits_q;
  logic [16:0]        readout_re;
  logic [16:0]        readout_im;
  logic               scalar_b;
  logic [16:0]        a_sum_bank;
  logic [16:0]        a_re;
  logic [16:0]        a_im;
  logic [16:0]        a_sum;
  logic [31:0]        b_word;
  logic [16:0]        b_sum;
  logic [15:0]        gain;
  logic [3:0]         delta_shift;

  function automatic logic [5:0] bit_length(input logic [38:0] x);
    logic [5:0] result;
    result = 6'd0;
    for (int i = 0; i < 39; i++) begin
      if (x[i]) begin
        result = 6'(i + 1);
      end
    end
    return result;
  endfunction

  // rsh(x, amount - 15), saturated to 17 bits when wide and to 16 bits otherwise
  function automatic logic [16:0] readout(input logic [39:0] x, input logic [5:0] amount,
                                          input logic wide);
    logic signed [55:0] shifted;
    logic [16:0]        truncated;
    logic               round;
    logic [5:0]         length;
    logic               fits;
    logic [16:0]        result;
    shifted = $signed({x, 16'd0}) >>> amount;
    truncated = shifted[17:1];
    round = shifted[0];
    length = bit_length(x[38:0] ^ {39{x[39]}});
    fits = wide ? ({1'b0, length} <= {1'b0, amount} + 7'd1) : (length <= amount);
    if (!fits && x[39]) begin
      result = wide ? 17'h10000 : 17'h18000;
    end else if (!fits) begin
      result = wide ? 17'h0ffff : 17'h07fff;
    end else if (wide && truncated == 17'h0ffff && round) begin
      result = 17'h0ffff;
    end else if (!wide && truncated == 17'h07fff && round) begin
      result = 17'h07fff;
    end else begin
      result = truncated + 17'(round);
    end
    return result;
  endfunction

  always_comb begin
    case (op_a_src[1:0])
      2'd0:    a_word = l_data;
      2'd1:    a_word = yc_data;
      2'd2:    a_word = v_data;
      default: a_word = fifo_data;
    endcase
  end

  assign bank_word = bank[op_member];
  assign readout_amount = op_readout_group ? group_bits_q : op_readout_shift;
  assign readout_re = readout(bank_word[39:0], readout_amount, op_readout_wide);
  assign readout_im = readout(bank_word[79:40], readout_amount, op_readout_wide);

  // a real b leaves the third product as a_im * b_re
  assign scalar_b = (op_b_src == B_SCALAR) || (op_b_src == B_GAIN);
  assign a_sum_bank = (scalar_b ? 17'd0 : {a_word[15], a_word[15:0]})
                    + ({a_word[31], a_word[31:16]} ^ {17{op_conj_a}}) + {16'd0, op_conj_a};
  assign delta_shift = (loading == 4'd15) ? 4'd0 : 4'd14 - loading;

  always_comb begin
    a_re = {a_word[15], a_word[15:0]};
    a_im = {a_word[31], a_word[31:16]};
    a_sum = a_sum_bank;
    case (op_a_src)
      SRC_GROUP: begin
        a_re = readout_re;
        a_im = readout_im;
        a_sum = readout_im;
      end
      SRC_ROOT: begin
        a_re = root[16:0];
        a_im = 17'd0;
        a_sum = 17'd0;
      end
      SRC_ROOT_HIGH: begin
        a_re = {1'b0, root[17:2]};
        a_im = 17'd0;
        a_sum = 17'd0;
      end
      SRC_ROOT_LOW: begin
        a_re = {15'd0, root[1:0]};
        a_im = 17'd0;
        a_sum = 17'd0;
      end
      SRC_DELTA: begin
        a_re = 17'd1 << delta_shift;
        a_im = 17'd0;
        a_sum = 17'd0;
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    case (op_b_src)
      B_V:      b_word = v_data;
      B_YC:     b_word = yc_data;
      B_A:      b_word = a_word;
      B_SCALAR: b_word = {16'd0, op_scalar};
      default:  b_word = {16'd0, gain};
    endcase
  end

  assign b_sum = {b_word[15], b_word[15:0]} + ({b_word[31], b_word[31:16]} ^ {17{op_conj_b}})
               + {16'd0, op_conj_b};

  // stage 2 registers
  logic               s2_mac;
  logic               s2_scale;
  logic               s2_e0;
  logic signed [16:0] s2_a_re;
  logic signed [16:0] s2_a_im;
  logic signed [16:0] s2_a_sum;
  logic signed [15:0] s2_b_re;
  logic signed [15:0] s2_b_im;
  logic signed [16:0] s2_b_sum;
  logic               s2_scalar;
  logic               s2_same_conj;
  logic [5:0]         s2_amount;
  logic               s2_first;
  logic               s2_last;
  logic               s2_subtract;
  logic [2:0]         s2_member;
  logic               s2_group_first;
  logic [2:0]         s2_capture;
  logic [1:0]         s2_write_bank;
  logic [5:0]         s2_write_address;

  always_ff @(posedge clk) begin
    s2_a_re <= a_re;
    s2_a_im <= a_im;
    s2_a_sum <= a_sum;
    s2_b_re <= b_word[15:0];
    s2_b_im <= b_word[31:16];
    s2_b_sum <= b_sum;
    s2_scalar <= scalar_b;
    s2_same_conj <= (op_conj_a == op_conj_b);
    s2_amount <= op_amount;
    s2_first <= op_first;
    s2_last <= op_last;
    s2_subtract <= op_subtract;
    s2_member <= op_member;
    s2_group_first <= op_group_first;
    s2_capture <= op_capture;
    s2_write_bank <= op_write_bank;
    s2_write_address <= op_write_address;
  end

  // stage 2: three products, (a_re + j a_im)(b_re + j b_im) with the cross terms from one product of sums
  logic signed [32:0] product_rr;
  logic signed [32:0] product_ii;
  logic signed [33:0] product_sum;
  logic signed [32:0] s3_rr;
  logic signed [32:0] s3_ii;
  logic signed [33:0] s3_sum;
  logic               s3_mac;
  logic               s3_scale;
  logic               s3_e0;
  logic               s3_scalar;
  logic               s3_same_conj;
  logic [5:0]         s3_amount;
  logic               s3_first;
  logic               s3_last;
  logic               s3_subtract;
  logic [2:0]         s3_member;
  logic               s3_group_first;
  logic [2:0]         s3_capture;
  logic [1:0]         s3_write_bank;
  logic [5:0]         s3_write_address;

  booth_multiplier #(
    .A_WIDTH (17),
    .B_WIDTH (16)
  ) u_product_rr (
    .a       (s2_a_re),
    .b       (s2_b_re),
    .product (product_rr)
  );

  booth_multiplier #(
    .A_WIDTH (17),
    .B_WIDTH (16)
  ) u_product_ii (
    .a       (s2_a_im),
    .b       (s2_b_im),
    .product (product_ii)
  );

  booth_multiplier #(
    .A_WIDTH (17),
    .B_WIDTH (17)
  ) u_product_sum (
    .a       (s2_a_sum),
    .b       (s2_b_sum),
    .product (product_sum)
  );

  always_ff @(posedge clk) begin
    s3_rr <= product_rr;
    s3_ii <= product_ii;
    s3_sum <= product_sum;
    s3_scalar <= s2_scalar;
    s3_same_conj <= s2_same_conj;
    s3_amount <= s2_amount;
    s3_first <= s2_first;
    s3_last <= s2_last;
    s3_subtract <= s2_subtract;
    s3_member <= s2_member;
    s3_group_first <= s2_group_first;
    s3_capture <= s2_capture;
    s3_write_bank <= s2_write_bank;
    s3_write_address <= s2_write_address;
  end

  // stage 3: re = rr - s ii, im = sum - rr - s ii, s = -1 when exactly one operand is conjugated
  logic signed [34:0] ii_signed;
  logic signed [34:0] product_re;
  logic signed [34:0] product_im;
  logic signed [34:0] s4_re;
  logic signed [34:0] s4_im;
  logic               s4_mac;
  logic               s4_scale;
  logic               s4_e0;
  logic [5:0]         s4_amount;
  logic               s4_first;
  logic               s4_last;
  logic               s4_subtract;
  logic [2:0]         s4_member;
  logic               s4_group_first;
  logic [2:0]         s4_capture;
  logic [1:0]         s4_write_bank;
  logic [5:0]         s4_write_address;

  assign ii_signed = s3_same_conj ? 35'(s3_ii) : -35'(s3_ii);
  assign product_re = 35'(s3_rr) - ii_signed;
  assign product_im = 35'(s3_sum) - (s3_scalar ? 35'sd0 : 35'(s3_rr)) - ii_signed;

  always_ff @(posedge clk) begin
    s4_re <= product_re;
    s4_im <= product_im;
    s4_amount <= s3_amount;
    s4_first <= s3_first;
    s4_last <= s3_last;
    s4_subtract <= s3_subtract;
    s4_member <= s3_member;
    s4_group_first <= s3_group_first;
    s4_capture <= s3_capture;
    s4_write_bank <= s3_write_bank;
    s4_write_address <= s3_write_address;
  end

  // stage 4: alignment, asr(2p, amount)
  logic signed [35:0] s5_re;
  logic signed [35:0] s5_im;
  logic               s5_mac;
  logic               s5_scale;
  logic               s5_e0;
  logic               s5_first;
  logic               s5_last;
  logic               s5_subtract;
  logic [2:0]         s5_member;
  logic               s5_group_first;
  logic [2:0]         s5_capture;
  logic [1:0]         s5_write_bank;
  logic [5:0]         s5_write_address;

  always_ff @(posedge clk) begin
    s5_re <= $signed({s4_re, 1'b0}) >>> s4_amount;
    s5_im <= $signed({s4_im, 1'b0}) >>> s4_amount;
    s5_first <= s4_first;
    s5_last <= s4_last;
    s5_subtract <= s4_subtract;
    s5_member <= s4_member;
    s5_group_first <= s4_group_first;
    s5_capture <= s4_capture;
    s5_write_bank <= s4_write_bank;
    s5_write_address <= s4_write_address;
  end

  // valid bits
  logic s6_last_mac;
  logic [2:0] s6_member;
  logic s6_group_first;
  logic [2:0] s6_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_mac <= 1'b0;
      s2_scale <= 1'b0;
      s2_e0 <= 1'b0;
      s3_mac <= 1'b0;
      s3_scale <= 1'b0;
      s3_e0 <= 1'b0;
      s4_mac <= 1'b0;
      s4_scale <= 1'b0;
      s4_e0 <= 1'b0;
      s5_mac <= 1'b0;
      s5_scale <= 1'b0;
      s5_e0 <= 1'b0;
      s6_last_mac <= 1'b0;
    end else begin
      s2_mac <= op_mac;
      s2_scale <= op_scale;
      s2_e0 <= op_e0;
      s3_mac <= s2_mac;
      s3_scale <= s2_scale;
      s3_e0 <= s2_e0;
      s4_mac <= s3_mac;
      s4_scale <= s3_scale;
      s4_e0 <= s3_e0;
      s5_mac <= s4_mac;
      s5_scale <= s4_scale;
      s5_e0 <= s4_e0;
      s6_last_mac <= s5_mac & s5_last;
    end
  end

  assign pending_write = {s4_scale, s3_scale, s2_scale};
  assign pending_e0 = {s4_e0, s3_e0, s2_e0};
  assign pending_bank = {s4_write_bank, s3_write_bank, s2_write_bank};
  assign pending_address = {s4_write_address, s3_write_address, s2_write_address};

  // stage 5: accumulate with saturation, the only one-cycle loop
  logic signed [39:0] accumulator_im;
  logic signed [40:0] sum_re;
  logic signed [40:0] sum_im;
  logic signed [39:0] next_re;
  logic signed [39:0] next_im;
  logic               accumulator_clk;

  function automatic logic signed [39:0] saturate40(input logic signed [40:0] x);
    logic signed [39:0] result;
    if (x[40] != x[39]) begin
      result = x[40] ? {1'b1, 39'd0} : {1'b0, {39{1'b1}}};
    end else begin
      result = x[39:0];
    end
    return result;
  endfunction

  assign sum_re = 41'($signed(accumulator_re)) + (41'(s5_re) ^ {41{s5_subtract}}) + {40'd0, s5_subtract};
  assign sum_im = 41'(accumulator_im) + (41'(s5_im) ^ {41{s5_subtract}}) + {40'd0, s5_subtract};
  assign next_re = s5_first ? 40'(s5_re) : saturate40(sum_re);
  assign next_im = s5_first ? 40'(s5_im) : saturate40(sum_im);

  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (s5_mac),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    accumulator_re <= next_re;
    accumulator_im <= next_im;
  end

  // stage 5: rounding of scaled results, rsh(p, amount) = (asr(2p, amount) + 1) / 2
  logic signed [36:0] rounded_re;
  logic signed [36:0] rounded_im;
  logic [15:0]        result_re;
  logic [15:0]        result_im;
  logic               gain_clk;

  function automatic logic [15:0] saturate16(input logic signed [36:0] x);
    logic [15:0] result;
    if (x > 37'sd32767) begin
      result = 16'h7fff;
    end else if (x < -37'sd32768) begin
      result = 16'h8000;
    end else begin
      result = x[15:0];
    end
    return result;
  endfunction

  assign rounded_re = 37'(s5_re >>> 1) + 37'(s5_re[0]);
  assign rounded_im = 37'(s5_im >>> 1) + 37'(s5_im[0]);
  assign result_re = saturate16(rounded_re);
  assign result_im = saturate16(rounded_im);

  assign write_enable = s5_scale && (s5_write_bank != BANK_GAIN);
  assign write_bank = s5_write_bank;
  assign write_address = s5_write_address;
  assign write_data = {result_im, result_re};
  assign set_e0 = s5_e0;

  clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (s5_scale && (s5_write_bank == BANK_GAIN)),
    .test_enable (scan_en),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    gain <= result_re;
  end

  // stage 6: accumulator to the group bank, capture of scalars
  logic [38:0] magnitude;
  logic [38:0] magnitude_or;
  logic        accumulator_nonzero;
  logic        bank_write;
  logic        group_clk;

  always_ff @(posedge clk) begin
    s6_member <= s5_member;
    s6_group_first <= s5_group_first;
    s6_capture <= s5_capture;
  end

  assign bank_write = s6_last_mac && (s6_capture == CAPTURE_BANK);
  assign capture = s6_last_mac && (s6_capture >= CAPTURE_PIVOT);
  assign capture_type = s6_capture;

  for (genvar m = 0; m < 8; m++) begin : g_bank
    logic gated_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_write && (s6_member == 3'(m))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [79:0] value;

    always_ff @(posedge gated_clk) begin
      value <= {accumulator_im, accumulator_re};
    end

    assign bank[m] = value;
  end

  // group magnitude: bitlen of the largest mag equals bitlen of the or of all mags
  assign magnitude = (accumulator_re[38:0] ^ {39{accumulator_re[39]}})
                   | (accumulator_im[38:0] ^ {39{accumulator_im[39]}});
  assign accumulator_nonzero = (accumulator_re != 40'd0) || (accumulator_im != 40'd0);

  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (bank_write),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    magnitude_or <= s6_group_first ? magnitude : (magnitude_or | magnitude);
    group_nonzero <= s6_group_first ? accumulator_nonzero : (group_nonzero | accumulator_nonzero);
  end

  always_comb begin
    group_bits = 6'd0;
    for (int i = 0; i < 39; i++) begin
      if (magnitude_or[i]) begin
        group_bits = 6'(i + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    group_bits_q <= group_bits;
  end

endmodule
