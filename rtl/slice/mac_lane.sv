module mac_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // operation in stage 1
  input  logic        op_mac,
  input  logic        op_scale,
  input  logic        op_copy,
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
  input  logic [1:0]  op_write_bank,
  input  logic [5:0]  op_write_address,

  // operand sources
  input  logic [31:0] l_data,
  input  logic [31:0] yc_data,
  input  logic [31:0] v_data,
  input  logic [31:0] fifo_data,
  input  logic [17:0] root,
  input  logic [3:0]  loading,
  output logic        copy_enable,
  output logic [2:0]  copy_address,
  output logic [31:0] copy_data,

  // scratch write in stage 6
  output logic        write_enable,
  output logic [1:0]  write_bank,
  output logic [5:0]  write_address,
  output logic [31:0] write_data,

  // writes still in stages 2 to 5
  output logic [3:0]  pending_write,
  output logic [7:0]  pending_bank,
  output logic [23:0] pending_address,

  // accumulator results in stage 7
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
  localparam logic [3:0] SRC_ONE = 4'd9;

  localparam logic [2:0] B_V = 3'd0;
  localparam logic [2:0] B_YC = 3'd1;
  localparam logic [2:0] B_A = 3'd2;
  localparam logic [2:0] B_SCALAR = 3'd3;
  localparam logic [2:0] B_GAIN = 3'd4;

  localparam logic [1:0] BANK_GAIN = 2'd3;
  localparam logic [2:0] CAPTURE_BANK = 3'd1;
  localparam logic [2:0] CAPTURE_PIVOT = 3'd2;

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

  // stage 1: operand words and the shifted window of a group member
  logic [47:0] bank [8];
  logic [47:0] bank_word;
  logic [5:0]  readout_amount;
  logic [5:0]  group_bits_q;
  logic [31:0] b_word;
  logic [15:0] gain;

  // a member x is kept as v = asr(x, s) with 18 bits and L = bitlen(mag(x)), s = max(0, L - 17); the window
  // holds asr(x, amount - 15) in bits 17:1 and the rounding bit in bit 0, exact whenever the result fits
  function automatic logic [19:0] window(input logic [23:0] entry, input logic [5:0] amount,
                                         input logic wide);
    logic [17:0] shifted;
    logic [5:0]  length;
    logic [5:0]  drop;
    logic [5:0]  distance;
    logic        fits;
    length = entry[23:18];
    drop = (length > 6'd17) ? length - 6'd17 : 6'd0;
    distance = (amount > drop) ? amount - drop : 6'd0;
    shifted = 18'($signed({entry[17:0], 16'd0}) >>> distance);
    fits = wide ? ({1'b0, length} <= {1'b0, amount} + 7'd1) : (length <= amount);
    return {entry[17], fits, shifted};
  endfunction

  logic [31:0] a_word;

  always_comb begin
    case (op_a_src[1:0])
      2'd0:    a_word = l_data;
      2'd1:    a_word = yc_data;
      2'd2:    a_word = v_data;
      default: a_word = fifo_data;
    endcase
  end

  // b = a is taken in stage 2
  always_comb begin
    case (op_b_src)
      B_V:      b_word = v_data;
      B_YC:     b_word = yc_data;
      B_SCALAR: b_word = {16'd0, op_scalar};
      B_GAIN:   b_word = {16'd0, gain};
      default:  b_word = v_data;
    endcase
  end

  assign bank_word = bank[op_member];
  assign readout_amount = op_readout_group ? group_bits_q : op_readout_shift;

  // stage 2 registers
  logic [31:0] s2_a_word;
  logic [31:0] s2_b_word;
  logic        s2_b_is_a;
  logic [19:0] s2_window_re;
  logic [19:0] s2_window_im;
  logic        s2_mac;
  logic        s2_scale;
  logic        s2_copy;
  logic [3:0]  s2_a_src;
  logic        s2_conj_a;
  logic        s2_conj_b;
  logic        s2_scalar;
  logic        s2_wide;
  logic [5:0]  s2_amount;
  logic        s2_first;
  logic        s2_last;
  logic        s2_subtract;
  logic [2:0]  s2_member;
  logic        s2_group_first;
  logic [2:0]  s2_capture;
  logic [1:0]  s2_write_bank;
  logic [5:0]  s2_write_address;

  logic        s2_clk;

  clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (op_mac || op_scale || op_copy),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_a_word <= a_word;
    s2_b_word <= b_word;
    s2_b_is_a <= (op_b_src == B_A);
    s2_window_re <= window(bank_word[23:0], readout_amount, !op_readout_group);
    s2_window_im <= window(bank_word[47:24], readout_amount, !op_readout_group);
    s2_a_src <= op_a_src;
    s2_conj_a <= op_conj_a;
    s2_conj_b <= op_conj_b;
    s2_scalar <= (op_b_src == B_SCALAR) || (op_b_src == B_GAIN);
    s2_wide <= !op_readout_group;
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

  // stage 2: group readout rounded and saturated to 17 bits when wide, 16 bits otherwise
  function automatic logic [16:0] readout(input logic [19:0] window_bits, input logic wide);
    logic [16:0] truncated;
    logic        round;
    logic [16:0] result;
    truncated = window_bits[17:1];
    round = window_bits[0];
    if (!window_bits[18] && window_bits[19]) begin
      result = wide ? 17'h10000 : 17'h18000;
    end else if (!window_bits[18]) begin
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

  logic [16:0] readout_re;
  logic [16:0] readout_im;
  logic [16:0] a_sum_bank;
  logic [16:0] a_re;
  logic [16:0] a_im;
  logic [16:0] a_sum;
  logic [16:0] b_sum;
  logic [31:0] b_value;
  logic [3:0]  delta_shift;

  assign readout_re = readout(s2_window_re, s2_wide);
  assign readout_im = readout(s2_window_im, s2_wide);

  // a real b leaves the third product as a_im * b_re
  assign a_sum_bank = (s2_scalar ? 17'd0 : {s2_a_word[15], s2_a_word[15:0]})
                    + ({s2_a_word[31], s2_a_word[31:16]} ^ {17{s2_conj_a}}) + {16'd0, s2_conj_a};
  assign b_value = s2_b_is_a ? s2_a_word : s2_b_word;
  assign b_sum = {b_value[15], b_value[15:0]} + ({b_value[31], b_value[31:16]} ^ {17{s2_conj_b}})
               + {16'd0, s2_conj_b};
  assign copy_enable = s2_copy;
  assign copy_address = s2_write_address[2:0];
  assign copy_data = s2_a_word;
  assign delta_shift = (loading == 4'd15) ? 4'd0 : 4'd14 - loading;

  always_comb begin
    a_re = {s2_a_word[15], s2_a_word[15:0]};
    a_im = {s2_a_word[31], s2_a_word[31:16]};
    a_sum = a_sum_bank;
    case (s2_a_src)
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
      SRC_ONE: begin
        a_re = 17'd1;
        a_im = 17'd0;
        a_sum = 17'd0;
      end
      default: begin
      end
    endcase
  end

  // stage 3 registers
  logic signed [16:0] s3_a_re;
  logic signed [16:0] s3_a_im;
  logic signed [16:0] s3_a_sum;
  logic signed [15:0] s3_b_re;
  logic signed [15:0] s3_b_im;
  logic signed [16:0] s3_b_sum;
  logic               s3_mac;
  logic               s3_scale;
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

  logic        s3_clk;

  clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_mac || s2_scale),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_a_re <= a_re;
    s3_a_im <= a_im;
    s3_a_sum <= a_sum;
    s3_b_re <= b_value[15:0];
    s3_b_im <= b_value[31:16];
    s3_b_sum <= b_sum;
    s3_scalar <= s2_scalar;
    s3_same_conj <= (s2_conj_a == s2_conj_b);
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

  // stage 3: three products, (a_re + j a_im)(b_re + j b_im) with the cross terms from one product of sums
  logic signed [32:0] product_rr;
  logic signed [32:0] product_ii;
  logic signed [33:0] product_sum;

  booth_multiplier #(
    .A_WIDTH (17),
    .B_WIDTH (16)
  ) u_product_rr (
    .a       (s3_a_re),
    .b       (s3_b_re),
    .product (product_rr)
  );

  booth_multiplier #(
    .A_WIDTH (17),
    .B_WIDTH (16)
  ) u_product_ii (
    .a       (s3_a_im),
    .b       (s3_b_im),
    .product (product_ii)
  );

  booth_multiplier #(
    .A_WIDTH (17),
    .B_WIDTH (17)
  ) u_product_sum (
    .a       (s3_a_sum),
    .b       (s3_b_sum),
    .product (product_sum)
  );

  // stage 4 registers
  logic signed [32:0] s4_rr;
  logic signed [32:0] s4_ii;
  logic signed [33:0] s4_sum;
  logic               s4_mac;
  logic               s4_scale;
  logic               s4_scalar;
  logic               s4_same_conj;
  logic [5:0]         s4_amount;
  logic               s4_first;
  logic               s4_last;
  logic               s4_subtract;
  logic [2:0]         s4_member;
  logic               s4_group_first;
  logic [2:0]         s4_capture;
  logic [1:0]         s4_write_bank;
  logic [5:0]         s4_write_address;

  logic        s4_clk;

  clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_mac || s3_scale),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_rr <= product_rr;
    s4_ii <= product_ii;
    s4_sum <= product_sum;
    s4_scalar <= s3_scalar;
    s4_same_conj <= s3_same_conj;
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

  // stage 4: re = rr - s ii, im = sum - rr - s ii, s = -1 when exactly one operand is conjugated; the
  // subtractions are inversions with carries into the same sums
  logic [34:0]        ii_term;
  logic [34:0]        rr_term;
  logic signed [34:0] product_re;
  logic signed [34:0] product_im;

  assign ii_term = 35'(s4_ii) ^ {35{s4_same_conj}};
  assign rr_term = s4_scalar ? 35'd0 : ~35'(s4_rr);
  assign product_re = 35'(s4_rr) + ii_term + {34'd0, s4_same_conj};
  assign product_im = 35'(s4_sum) + rr_term + ii_term + {34'd0, s4_same_conj} + {34'd0, !s4_scalar};

  // stage 5 registers
  logic signed [34:0] s5_re;
  logic signed [34:0] s5_im;
  logic               s5_mac;
  logic               s5_scale;
  logic [5:0]         s5_amount;
  logic               s5_first;
  logic               s5_last;
  logic               s5_subtract;
  logic [2:0]         s5_member;
  logic               s5_group_first;
  logic [2:0]         s5_capture;
  logic [1:0]         s5_write_bank;
  logic [5:0]         s5_write_address;

  logic        s5_clk;

  clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (s4_mac || s4_scale),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_re <= product_re;
    s5_im <= product_im;
    s5_amount <= s4_amount;
    s5_first <= s4_first;
    s5_last <= s4_last;
    s5_subtract <= s4_subtract;
    s5_member <= s4_member;
    s5_group_first <= s4_group_first;
    s5_capture <= s4_capture;
    s5_write_bank <= s4_write_bank;
    s5_write_address <= s4_write_address;
  end

  // stage 5: alignment, asr(2p, amount); a subtracted term leaves inverted, with its carry in stage 6,
  // which is harmless for scaled results since those never subtract
  logic signed [35:0] shifted_re;
  logic signed [35:0] shifted_im;
  logic signed [35:0] s6_re;
  logic signed [35:0] s6_im;
  logic               s6_mac;
  logic               s6_scale;
  logic               s6_first;
  logic               s6_last;
  logic               s6_subtract;
  logic [2:0]         s6_member;
  logic               s6_group_first;
  logic [2:0]         s6_capture;
  logic [1:0]         s6_write_bank;
  logic [5:0]         s6_write_address;

  assign shifted_re = $signed({s5_re, 1'b0}) >>> s5_amount;
  assign shifted_im = $signed({s5_im, 1'b0}) >>> s5_amount;

  logic        s6_clk;

  clock_gate u_s6_gate (
    .clk         (clk),
    .enable      (s5_mac || s5_scale),
    .test_enable (scan_en),
    .gated_clk   (s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    s6_re <= shifted_re ^ {36{s5_subtract}};
    s6_im <= shifted_im ^ {36{s5_subtract}};
    s6_first <= s5_first;
    s6_last <= s5_last;
    s6_subtract <= s5_subtract;
    s6_member <= s5_member;
    s6_group_first <= s5_group_first;
    s6_capture <= s5_capture;
    s6_write_bank <= s5_write_bank;
    s6_write_address <= s5_write_address;
  end

  // valid bits
  logic       s7_last_mac;
  logic [2:0] s7_member;
  logic       s7_group_first;
  logic [2:0] s7_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_mac <= 1'b0;
      s2_scale <= 1'b0;
      s2_copy <= 1'b0;
      s3_mac <= 1'b0;
      s3_scale <= 1'b0;
      s4_mac <= 1'b0;
      s4_scale <= 1'b0;
      s5_mac <= 1'b0;
      s5_scale <= 1'b0;
      s6_mac <= 1'b0;
      s6_scale <= 1'b0;
      s7_last_mac <= 1'b0;
    end else begin
      s2_mac <= op_mac;
      s2_scale <= op_scale;
      s2_copy <= op_copy;
      s3_mac <= s2_mac;
      s3_scale <= s2_scale;
      s4_mac <= s3_mac;
      s4_scale <= s3_scale;
      s5_mac <= s4_mac;
      s5_scale <= s4_scale;
      s6_mac <= s5_mac;
      s6_scale <= s5_scale;
      s7_last_mac <= s6_mac & s6_last;
    end
  end

  assign pending_write = {s5_scale, s4_scale, s3_scale, s2_scale};
  assign pending_bank = {s5_write_bank, s4_write_bank, s3_write_bank, s2_write_bank};
  assign pending_address = {s5_write_address, s4_write_address, s3_write_address, s2_write_address};

  // stage 6: accumulate with saturation, the only one-cycle loop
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

  assign sum_re = 41'($signed(accumulator_re)) + 41'(s6_re) + {40'd0, s6_subtract};
  assign sum_im = 41'(accumulator_im) + 41'(s6_im) + {40'd0, s6_subtract};
  assign next_re = s6_first ? 40'(s6_re) : saturate40(sum_re);
  assign next_im = s6_first ? 40'(s6_im) : saturate40(sum_im);

  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (s6_mac),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    accumulator_re <= next_re;
    accumulator_im <= next_im;
  end

  // stage 6: rounding of scaled results, rsh(p, amount) = (asr(2p, amount) + 1) / 2, saturated to 16 bits;
  // only z in [-65536, 65534] rounds into range
  logic [15:0] result_re;
  logic [15:0] result_im;
  logic        gain_clk;

  function automatic logic [15:0] round16(input logic [35:0] z);
    logic [15:0] halved;
    logic        low_range;
    logic [15:0] result;
    halved = 16'((z[16:0] + 17'd1) >> 1);
    low_range = (z[35:16] == 20'd0) || (z[35:16] == 20'hfffff);
    if (low_range && !(z[35:16] == 20'd0 && z[15:0] == 16'hffff)) begin
      result = halved;
    end else if (z[35]) begin
      result = 16'h8000;
    end else begin
      result = 16'h7fff;
    end
    return result;
  endfunction

  assign result_re = round16(s6_re);
  assign result_im = round16(s6_im);

  assign write_enable = s6_scale && (s6_write_bank != BANK_GAIN);
  assign write_bank = s6_write_bank;
  assign write_address = s6_write_address;
  assign write_data = {result_im, result_re};

  clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (s6_scale && (s6_write_bank == BANK_GAIN)),
    .test_enable (scan_en),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    gain <= result_re;
  end

  // stage 7: accumulator to the group bank, capture of scalars
  logic        bank_write;
  logic        group_clk;
  logic [23:0] entry_re;
  logic [23:0] entry_im;
  logic        accumulator_nonzero;
  logic [5:0]  member_bits;
  logic [47:0] bank_input;

  function automatic logic [23:0] compress(input logic [39:0] x);
    logic [5:0]  length;
    logic [5:0]  drop;
    logic [17:0] kept;
    length = bit_length(x[38:0] ^ {39{x[39]}});
    drop = (length > 6'd17) ? length - 6'd17 : 6'd0;
    kept = 18'($signed(x) >>> drop);
    return {length, kept};
  endfunction

  logic        s7_clk;

  clock_gate u_s7_gate (
    .clk         (clk),
    .enable      (s6_mac && s6_last),
    .test_enable (scan_en),
    .gated_clk   (s7_clk)
  );

  always_ff @(posedge s7_clk) begin
    s7_member <= s6_member;
    s7_group_first <= s6_group_first;
    s7_capture <= s6_capture;
  end

  assign bank_write = s7_last_mac && (s7_capture == CAPTURE_BANK);
  assign capture = s7_last_mac && (s7_capture >= CAPTURE_PIVOT);
  assign capture_type = s7_capture;
  assign entry_re = compress(accumulator_re);
  assign entry_im = compress(accumulator_im);

  // operand isolation: the bank's data pins hold unless the bank is written
  assign bank_input = bank_write ? {entry_im, entry_re} : 48'd0;

  for (genvar m = 0; m < 8; m++) begin : g_bank
    logic        gated_clk;
    logic [47:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_write && (s7_member == 3'(m))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= bank_input;
    end

    assign bank[m] = value;
  end

  // the group exponent follows bitlen of the largest mag over all parts of all members
  assign accumulator_nonzero = (accumulator_re != 40'd0) || (accumulator_im != 40'd0);
  assign member_bits = (entry_re[23:18] > entry_im[23:18]) ? entry_re[23:18] : entry_im[23:18];

  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (bank_write),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    if (s7_group_first || member_bits > group_bits) begin
      group_bits <= member_bits;
    end
    group_nonzero <= s7_group_first ? accumulator_nonzero : (group_nonzero | accumulator_nonzero);
  end

  always_ff @(posedge clk) begin
    group_bits_q <= group_bits;
  end

endmodule
