module sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // packet from link_rx
  input  logic        init_done,
  input  logic        pkt_valid,
  output logic        pkt_take,
  input  logic [5:0]  pkt_bin,
  input  logic [1:0]  pkt_frame,
  input  logic [3:0]  pkt_iterations_m1,
  input  logic [3:0]  pkt_loading,

  // covariance update
  output logic        cov_start,
  input  logic        cov_done,

  // operand fetch
  output logic        fetch_start,
  input  logic        fifo_ready,
  output logic        store,
  output logic [1:0]  store_word,

  // weight packet to link_tx
  input  logic        tx_busy,
  output logic        tx_load,
  output logic [7:0]  tx_exponent,
  output logic [7:0]  tx_flags,
  output logic [5:0]  bin,
  output logic [1:0]  frame,
  output logic [3:0]  loading,

  // square root and reciprocal
  output logic        sqrt_start,
  output logic [35:0] sqrt_operand,
  output logic        sqrt_chain,
  output logic        recip_start,
  output logic [35:0] recip_operand,
  input  logic        recip_sqrt_busy,
  input  logic [14:0] recip_dm,
  input  logic [5:0]  recip_n,

  // lane status
  input  logic        capture,
  input  logic [2:0]  capture_type,
  input  logic [39:0] accumulator_re,
  input  logic [5:0]  group_bits,
  input  logic        group_nonzero,
  input  logic [3:0]  pending_write,
  input  logic [7:0]  pending_bank,
  input  logic [23:0] pending_address,

  // operation to stage 1
  output logic        op_mac,
  output logic        op_scale,
  output logic        op_copy,
  output logic        op_pop,
  output logic [3:0]  op_a_src,
  output logic [5:0]  op_l_address,
  output logic [5:0]  op_yc_address,
  output logic [2:0]  op_v_address,
  output logic        op_conj_a,
  output logic [2:0]  op_b_src,
  output logic        op_conj_b,
  output logic [15:0] op_scalar,
  output logic [5:0]  op_amount,
  output logic        op_first,
  output logic        op_last,
  output logic        op_subtract,
  output logic [2:0]  op_member,
  output logic        op_group_first,
  output logic [2:0]  op_capture,
  output logic        op_readout_group,
  output logic [5:0]  op_readout_shift,
  output logic [1:0]  op_write_bank,
  output logic [5:0]  op_write_address
);

  localparam int EW = 12;

  // phases of a bin
  localparam logic [4:0] P_IDLE = 5'd0;
  localparam logic [4:0] P_COV = 5'd1;
  localparam logic [4:0] P_CHOLESKY = 5'd2;
  localparam logic [4:0] P_Y = 5'd3;
  localparam logic [4:0] P_C_OFF = 5'd4;
  localparam logic [4:0] P_C_DIAGONAL = 5'd5;
  localparam logic [4:0] P_WARM_COPY = 5'd6;
  localparam logic [4:0] P_WARM = 5'd7;
  localparam logic [4:0] P_ITERATE = 5'd8;
  localparam logic [4:0] P_BACK = 5'd9;
  localparam logic [4:0] P_ALIGN = 5'd10;
  localparam logic [4:0] P_NORM = 5'd11;
  localparam logic [4:0] P_UNIT = 5'd12;
  localparam logic [4:0] P_STORE = 5'd13;
  localparam logic [4:0] P_BAN_U = 5'd14;
  localparam logic [4:0] P_BAN_A = 5'd15;
  localparam logic [4:0] P_BAN_B = 5'd16;
  localparam logic [4:0] P_GAIN = 5'd17;
  localparam logic [4:0] P_SCALE_W = 5'd18;
  localparam logic [4:0] P_LOAD = 5'd19;

  // steps of a phase
  localparam logic [1:0] S_MAC = 2'd0;
  localparam logic [1:0] S_WAIT = 2'd1;
  localparam logic [1:0] S_SCALE = 2'd2;

  localparam logic [3:0] SRC_L = 4'd0;
  localparam logic [3:0] SRC_YC = 4'd1;
  localparam logic [3:0] SRC_V = 4'd2;
  localparam logic [3:0] SRC_FIFO = 4'd3;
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

  localparam logic [1:0] BANK_L = 2'd0;
  localparam logic [1:0] BANK_YC = 2'd1;
  localparam logic [1:0] BANK_V = 2'd2;
  localparam logic [1:0] BANK_GAIN = 2'd3;

  localparam logic [2:0] CAPTURE_BANK = 3'd1;
  localparam logic [2:0] CAPTURE_PIVOT = 3'd2;
  localparam logic [2:0] CAPTURE_NORM = 3'd3;
  localparam logic [2:0] CAPTURE_A = 3'd4;
  localparam logic [2:0] CAPTURE_B = 3'd5;

  // scalar b operands; a load term is s * 2^14 and enters the shifter one place higher
  localparam logic [1:0] SCALAR_LOAD = 2'd0;
  localparam logic [1:0] SCALAR_UNIT = 2'd1;
  localparam logic [1:0] SCALAR_ROW_DM = 2'd2;
  localparam logic [1:0] SCALAR_DM = 2'd3;

  // shift amount F - E + O
  localparam logic [2:0] F_ZERO = 3'd0;
  localparam logic [2:0] F_Y = 3'd1;
  localparam logic [2:0] F_C = 3'd2;
  localparam logic [2:0] F_DIAGONAL = 3'd3;
  localparam logic [2:0] F_CD = 3'd4;
  localparam logic [2:0] F_BACK = 3'd5;
  localparam logic [2:0] F_G = 3'd6;

  localparam logic [2:0] E_ZERO = 3'd0;
  localparam logic [2:0] E_Y = 3'd1;
  localparam logic [2:0] E_C = 3'd2;
  localparam logic [2:0] E_D = 3'd3;
  localparam logic [2:0] E_V = 3'd4;

  localparam logic [2:0] O_ZERO = 3'd0;
  localparam logic [2:0] O_ONE = 3'd1;
  localparam logic [2:0] O_TWO = 3'd2;
  localparam logic [2:0] O_FIFTEEN = 3'd3;
  localparam logic [2:0] O_NORM = 3'd4;

  function automatic logic [5:0] triangle(input logic [2:0] row, input logic [2:0] column);
    logic [5:0] base;
    case (row)
      3'd0: base = 6'd0;
      3'd1: base = 6'd1;
      3'd2: base = 6'd3;
      3'd3: base = 6'd6;
      3'd4: base = 6'd10;
      3'd5: base = 6'd15;
      3'd6: base = 6'd21;
      default: base = 6'd28;
    endcase
    return base + {3'd0, column};
  endfunction

  // exponents compare by their difference, so a wrap of ev over many iterations is harmless
  function automatic logic [EW-1:0] emax(input logic [EW-1:0] a, input logic [EW-1:0] b);
    logic [EW-1:0] difference;
    difference = a - b;
    return difference[EW-1] ? b : a;
  endfunction

  // state
  logic [4:0]    phase;
  logic [1:0]    step;
  logic [2:0]    group;
  logic [2:0]    member;
  logic [3:0]    term;
  logic [3:0]    iteration;
  logic [2:0]    group_wait;
  logic [3:0]    iterations_m1;
  logic          pivot_clamp;
  logic          zero_vector;
  logic          gain_unit;
  logic          group_zero;
  logic          norm_zero;
  logic          gain_bad;

  // exponents
  logic [EW-1:0] exponent_y [8];
  logic [EW-1:0] exponent_c [8];
  logic [EW-1:0] exponent_d [8];
  logic [EW-1:0] f_y;
  logic [EW-1:0] f_c;
  logic [EW-1:0] f_diagonal;
  logic [EW-1:0] f_cd;
  logic [EW-1:0] f_back;
  logic [EW-1:0] exponent_v;
  logic [EW-1:0] exponent_g;
  logic [3:0]    shift_n [8];
  logic [14:0]   row_dm [8];

  // operation generator: selections only, the arithmetic follows once
  logic          gen_valid;
  logic          gen_mac;
  logic          gen_scale;
  logic          gen_copy;
  logic          gen_store;
  logic          gen_load;
  logic [3:0]    gen_a_src;
  logic          gen_a_triangle;
  logic [2:0]    gen_a_row;
  logic [2:0]    gen_a_column;
  logic          gen_conj_a;
  logic [2:0]    gen_b_src;
  logic          gen_b_triangle;
  logic [2:0]    gen_b_row;
  logic [2:0]    gen_b_column;
  logic          gen_conj_b;
  logic [1:0]    gen_scalar_select;
  logic [2:0]    gen_f_select;
  logic [2:0]    gen_e_select;
  logic [2:0]    gen_e_index;
  logic [2:0]    gen_o_select;
  logic          gen_subtract;
  logic [2:0]    gen_member;
  logic          gen_group_first;
  logic [2:0]    gen_capture;
  logic          gen_readout_group;
  logic [1:0]    gen_write_bank;
  logic          gen_write_triangle;
  logic [2:0]    gen_write_row;
  logic [2:0]    gen_write_column;
  logic          last_term;
  logic          last_member;

  logic [2:0]    term_low;
  logic [2:0]    sum_k;
  logic [2:0]    group_plus_member;
  logic [2:0]    group_plus_term;
  logic [2:0]    member_plus_term;

  assign term_low = term[2:0];
  assign sum_k = term_low - 3'd1;
  assign group_plus_member = group + member;
  assign group_plus_term = group + term_low;
  assign member_plus_term = member + term_low;

  always_comb begin
    gen_valid = 1'b0;
    gen_mac = 1'b0;
    gen_scale = 1'b0;
    gen_copy = 1'b0;
    gen_store = 1'b0;
    gen_load = 1'b0;
    gen_a_src = SRC_L;
    gen_a_triangle = 1'b1;
    gen_a_row = group;
    gen_a_column = sum_k;
    gen_conj_a = 1'b0;
    gen_b_src = B_SCALAR;
    gen_b_triangle = 1'b0;
    gen_b_row = group;
    gen_b_column = sum_k;
    gen_conj_b = 1'b0;
    gen_scalar_select = SCALAR_LOAD;
    gen_f_select = F_ZERO;
    gen_e_select = E_ZERO;
    gen_e_index = sum_k;
    gen_o_select = O_ONE;
    gen_subtract = 1'b0;
    gen_member = member;
    gen_group_first = (member == 3'd0);
    gen_capture = CAPTURE_BANK;
    gen_readout_group = 1'b1;
    gen_write_bank = BANK_V;
    gen_write_triangle = 1'b0;
    gen_write_row = group;
    gen_write_column = member;
    last_term = 1'b0;
    last_member = 1'b0;

    if (step == S_MAC) begin
      gen_mac = 1'b1;
      gen_valid = 1'b1;
      case (phase)

        // column j = group; member 0 is the pivot, member m is row j + m
        P_CHOLESKY: begin
          last_member = (member == 3'd7 - group);
          if (member == 3'd0) begin
            gen_capture = CAPTURE_PIVOT;
            last_term = (term == {1'b0, group} + 4'd1);
            if (term == 4'd0) begin
              gen_a_src = SRC_FIFO;
              gen_o_select = O_ZERO;
            end else if (term == 4'd1) begin
              // delta = 2^(28 - l) from 2^(14 - l) * 2^14, one place further down for l = 15
              gen_a_src = SRC_DELTA;
              gen_o_select = (loading == 4'd15) ? O_TWO : O_ONE;
            end else begin
              gen_a_column = term_low - 3'd2;
              gen_b_src = B_A;
              gen_conj_b = 1'b1;
              gen_subtract = 1'b1;
              gen_copy = 1'b1;
              gen_write_column = term_low - 3'd2;
            end
          end else begin
            gen_a_row = group_plus_member;
            gen_member = member - 3'd1;
            gen_group_first = (member == 3'd1);
            last_term = (term == {1'b0, group});
            if (term == 4'd0) begin
              gen_a_src = SRC_FIFO;
              gen_conj_a = 1'b1;
              gen_o_select = O_ZERO;
            end else begin
              gen_b_src = B_V;
              gen_conj_b = 1'b1;
              gen_subtract = 1'b1;
            end
          end
        end

        // Y row i = group, column j = i + member
        P_Y: begin
          last_term = (term == {1'b0, group});
          last_member = (member == 3'd7 - group);
          gen_f_select = F_Y;
          if (term == 4'd0) begin
            gen_a_src = SRC_FIFO;
            gen_o_select = O_FIFTEEN;
          end else begin
            gen_b_src = B_YC;
            gen_b_triangle = 1'b1;
            gen_b_row = group_plus_member;
            gen_e_select = E_Y;
            gen_subtract = 1'b1;
          end
        end

        // C row i = group, off-diagonal column j = member
        P_C_OFF: begin
          last_term = (term == {1'b0, group});
          last_member = (member == group - 3'd1);
          gen_f_select = F_C;
          if (term == 4'd0) begin
            gen_a_src = SRC_YC;
            gen_a_column = member;
            gen_conj_a = 1'b1;
            gen_e_select = E_Y;
            gen_e_index = member;
            gen_o_select = O_FIFTEEN;
          end else begin
            gen_b_src = B_YC;
            gen_b_triangle = 1'b1;
            gen_subtract = 1'b1;
            if (sum_k > member) begin
              gen_b_row = sum_k;
              gen_b_column = member;
              gen_e_select = E_C;
            end else if (sum_k == member) begin
              gen_b_row = member;
              gen_b_column = member;
              gen_e_select = E_D;
            end else begin
              gen_b_row = member;
              gen_b_column = sum_k;
              gen_conj_b = 1'b1;
              gen_e_select = E_C;
              gen_e_index = member;
            end
          end
        end

        // C diagonal of row i = group
        P_C_DIAGONAL: begin
          last_term = (term == {1'b0, group});
          last_member = 1'b1;
          gen_f_select = F_DIAGONAL;
          if (term == 4'd0) begin
            gen_a_src = SRC_YC;
            gen_a_column = group;
            gen_conj_a = 1'b1;
            gen_e_select = E_Y;
            gen_e_index = group;
            gen_o_select = O_FIFTEEN;
          end else begin
            gen_b_src = B_YC;
            gen_b_triangle = 1'b1;
            gen_conj_b = 1'b1;
            gen_subtract = 1'b1;
            gen_e_select = E_C;
            gen_e_index = group;
          end
        end

        // v_i = sum over k >= i of conj(L_ki) w_k, i = member
        P_WARM: begin
          last_term = (term_low == 3'd7 - member);
          last_member = (member == 3'd7);
          gen_a_row = member_plus_term;
          gen_a_column = member;
          gen_conj_a = 1'b1;
          gen_b_src = B_V;
          gen_b_column = member_plus_term;
        end

        // x_i = sum over j of C_ij v_j, i = member, j = term
        P_ITERATE: begin
          last_term = (term_low == 3'd7);
          last_member = (member == 3'd7);
          gen_a_src = SRC_YC;
          gen_b_src = B_V;
          gen_b_column = term_low;
          gen_f_select = F_CD;
          gen_e_index = member;
          if (term_low < member) begin
            gen_a_row = member;
            gen_a_column = term_low;
            gen_e_select = E_C;
          end else if (term_low == member) begin
            gen_a_row = member;
            gen_a_column = member;
            gen_e_select = E_D;
          end else begin
            gen_a_row = term_low;
            gen_a_column = member;
            gen_conj_a = 1'b1;
            gen_e_select = E_C;
            gen_e_index = term_low;
          end
        end

        // u_i, i = group from 7 down
        P_BACK: begin
          last_term = (term_low == 3'd7 - group);
          last_member = 1'b1;
          gen_f_select = F_BACK;
          // row 7 starts from F = ev - 15, so its load is not shifted
          if (term == 4'd0) begin
            gen_a_src = SRC_V;
            gen_a_triangle = 1'b0;
            gen_a_column = group;
            if (group == 3'd7) begin
              gen_f_select = F_ZERO;
              gen_o_select = O_ZERO;
            end else begin
              gen_e_select = E_V;
              gen_o_select = O_FIFTEEN;
            end
          end else begin
            gen_a_row = group_plus_term;
            gen_a_column = group;
            gen_conj_a = 1'b1;
            gen_b_src = B_V;
            gen_b_column = group_plus_term;
            gen_subtract = 1'b1;
            gen_e_select = E_Y;
            gen_e_index = group_plus_term;
          end
        end

        // n2 over the aligned vector
        P_NORM: begin
          last_term = (term_low == 3'd7);
          last_member = 1'b1;
          gen_capture = CAPTURE_NORM;
          gen_a_src = SRC_V;
          gen_a_triangle = 1'b0;
          gen_a_column = term_low;
          gen_b_src = B_A;
          gen_conj_b = 1'b1;
        end

        // u_i = sum over j of A_ij w_j
        P_BAN_U: begin
          last_term = (term_low == 3'd7);
          last_member = (member == 3'd7);
          gen_a_src = SRC_FIFO;
          gen_conj_a = (term_low < member);
          gen_b_src = B_V;
          gen_b_column = term_low;
        end

        P_BAN_A: begin
          last_term = (term_low == 3'd7);
          last_member = 1'b1;
          gen_capture = CAPTURE_A;
          gen_a_src = SRC_YC;
          gen_a_triangle = 1'b0;
          gen_a_column = term_low;
          gen_conj_a = 1'b1;
          gen_b_src = B_V;
          gen_b_column = term_low;
        end

        P_BAN_B: begin
          last_term = (term_low == 3'd7);
          last_member = 1'b1;
          gen_capture = CAPTURE_B;
          gen_a_src = SRC_YC;
          gen_a_triangle = 1'b0;
          gen_a_column = term_low;
          gen_b_src = B_A;
          gen_conj_b = 1'b1;
        end

        // gr = sb * dm as 2 (sb / 4) dm + 2 (sb / 4) dm + (sb mod 4) dm, because sb has 18 bits
        P_GAIN: begin
          gen_valid = !recip_sqrt_busy;
          last_term = (term == 4'd2);
          last_member = 1'b1;
          gen_scalar_select = SCALAR_DM;
          if (term == 4'd2) begin
            gen_a_src = SRC_ROOT_LOW;
          end else begin
            gen_a_src = SRC_ROOT_HIGH;
            gen_o_select = O_ZERO;
          end
        end

        default: begin
          gen_mac = 1'b0;
          gen_valid = 1'b0;
        end
      endcase
    end else if (step == S_SCALE) begin
      gen_scale = 1'b1;
      gen_valid = 1'b1;
      gen_a_src = SRC_GROUP;
      gen_scalar_select = SCALAR_ROW_DM;
      gen_o_select = O_FIFTEEN;
      case (phase)

        // L_ij from the column group, then L_jj from the square root
        P_CHOLESKY: begin
          last_member = (member == 3'd7 - group);
          gen_scalar_select = SCALAR_DM;
          gen_readout_group = 1'b0;
          gen_write_bank = BANK_L;
          gen_write_triangle = 1'b1;
          gen_write_row = group_plus_member + 3'd1;
          gen_write_column = group;
          if (last_member) begin
            gen_a_src = SRC_ROOT;
            gen_scalar_select = SCALAR_UNIT;
            gen_o_select = O_ZERO;
            gen_write_row = group;
          end
        end

        P_Y: begin
          last_member = (member == 3'd7 - group);
          gen_write_bank = BANK_YC;
          gen_write_triangle = 1'b1;
          gen_write_row = group_plus_member;
          gen_write_column = group;
        end

        P_C_OFF: begin
          last_member = (member == group - 3'd1);
          gen_write_bank = BANK_YC;
          gen_write_triangle = 1'b1;
        end

        P_C_DIAGONAL: begin
          last_member = 1'b1;
          gen_write_bank = BANK_YC;
          gen_write_triangle = 1'b1;
          gen_write_column = group;
        end

        // old weights into the vector registers
        P_WARM_COPY: begin
          last_member = (member == 3'd7);
          gen_scale = 1'b0;
          gen_copy = 1'b1;
          gen_a_src = SRC_FIFO;
        end

        // an all-zero group reads out as zeros; e0 then only needs 1.0 written over member 0
        P_WARM, P_ITERATE: begin
          last_member = (member == 3'd7);
          gen_scalar_select = SCALAR_UNIT;
          gen_o_select = O_ZERO;
          if (group_zero && member == 3'd0) begin
            gen_a_src = SRC_ONE;
            gen_scalar_select = SCALAR_LOAD;
          end
        end

        P_BACK: begin
          last_member = 1'b1;
          gen_write_column = group;
        end

        // rsh(u_i, G - eu_i)
        P_ALIGN: begin
          last_member = (member == 3'd7);
          gen_a_src = SRC_V;
          gen_a_triangle = 1'b0;
          gen_a_column = member;
          gen_scalar_select = SCALAR_UNIT;
          gen_f_select = F_G;
          gen_e_select = E_Y;
          gen_e_index = member;
          gen_o_select = O_ZERO;
        end

        P_NORM: begin
          gen_valid = !recip_sqrt_busy;
          last_member = (member == 3'd7);
          gen_a_src = SRC_V;
          gen_a_triangle = 1'b0;
          gen_a_column = member;
          gen_scalar_select = SCALAR_DM;
          gen_o_select = O_NORM;
        end

        // n2 = 0 leaves an all-zero vector, so e0 is one write
        P_UNIT: begin
          last_member = 1'b1;
          gen_a_src = SRC_ONE;
          gen_scalar_select = SCALAR_LOAD;
          gen_o_select = O_ZERO;
        end

        P_STORE: begin
          last_member = (member == 3'd3);
          gen_scale = 1'b0;
          gen_store = 1'b1;
        end

        P_BAN_U: begin
          last_member = (member == 3'd7);
          gen_scalar_select = SCALAR_UNIT;
          gen_o_select = O_ZERO;
          gen_write_bank = BANK_YC;
        end

        P_GAIN: begin
          last_member = 1'b1;
          gen_scalar_select = SCALAR_UNIT;
          gen_o_select = O_ZERO;
          gen_write_bank = BANK_GAIN;
        end

        P_SCALE_W: begin
          last_member = (member == 3'd7);
          gen_a_src = SRC_V;
          gen_a_triangle = 1'b0;
          gen_a_column = member;
          gen_b_src = B_GAIN;
        end

        P_LOAD: begin
          gen_valid = !tx_busy;
          last_member = 1'b1;
          gen_scale = 1'b0;
          gen_load = 1'b1;
        end

        default: begin
          gen_scale = 1'b0;
          gen_valid = 1'b0;
        end
      endcase
    end
  end

  // addresses
  logic [5:0] gen_a_address;
  logic [5:0] gen_b_address;
  logic [5:0] gen_write_address;

  assign gen_a_address = gen_a_triangle ? triangle(gen_a_row, gen_a_column) : {3'd0, gen_a_column};
  assign gen_b_address = gen_b_triangle ? triangle(gen_b_row, gen_b_column) : {3'd0, gen_b_column};
  assign gen_write_address = gen_write_triangle ? triangle(gen_write_row, gen_write_column)
                                                : {3'd0, gen_write_column};

  // end of a group: the lane's group magnitude and scalar captures have settled
  logic wait_done;
  logic group_end;

  assign wait_done = (group_wait == 3'd0) && !(phase == P_CHOLESKY && recip_sqrt_busy);
  assign group_end = (step == S_WAIT) && wait_done;

  // shift amount of the operation in stage 1, F - E + O
  logic [EW-1:0] f_operand;
  logic [EW-1:0] e_operand;
  logic [EW-1:0] o_operand;
  logic [EW-1:0] exponent_sum;
  logic [2:0]    op_f_select;
  logic [2:0]    op_e_select;
  logic [2:0]    op_e_index;
  logic [2:0]    op_o_select;

  // exponent of a finished group, F - n + bits - 15, on an adder of its own so that the end of a group does
  // not reach the shift amount of the lane
  logic [EW-1:0] group_f;
  logic [EW-1:0] group_n;
  logic [EW-1:0] group_o;
  logic [EW-1:0] group_exponent;

  always_comb begin
    group_n = EW'(shift_n[group]);
    group_o = EW'(group_bits) - EW'(15);
    case (phase)
      P_Y:          group_f = f_y;
      P_C_OFF:      group_f = f_c;
      P_C_DIAGONAL: group_f = f_diagonal;
      P_BACK: begin
        group_f = (group == 3'd7) ? exponent_v : f_back;
        if (group == 3'd7) begin
          group_o = EW'(group_bits) - EW'(30);
        end
      end
      default: begin
        group_f = '0;
        group_n = '0;
      end
    endcase
    group_exponent = group_f - group_n + group_o;
  end

  always_comb begin
    case (op_f_select)
      F_Y:        f_operand = f_y;
      F_C:        f_operand = f_c;
      F_DIAGONAL: f_operand = f_diagonal;
      F_CD:       f_operand = f_cd;
      F_BACK:     f_operand = f_back;
      F_G:        f_operand = exponent_g;
      default:    f_operand = '0;
    endcase

    case (op_e_select)
      E_Y:     e_operand = exponent_y[op_e_index];
      E_C:     e_operand = exponent_c[op_e_index];
      E_D:     e_operand = exponent_d[op_e_index];
      E_V:     e_operand = exponent_v;
      default: e_operand = '0;
    endcase

    case (op_o_select)
      O_ONE:        o_operand = EW'(1);
      O_TWO:        o_operand = EW'(2);
      O_FIFTEEN:    o_operand = EW'(15);
      O_NORM:       o_operand = EW'(recip_n + 6'd1);
      default:      o_operand = '0;
    endcase

    exponent_sum = f_operand - e_operand + o_operand;

    if (exponent_sum[EW-1]) begin
      op_amount = 6'd0;
    end else if (exponent_sum > EW'(63)) begin
      op_amount = 6'd63;
    end else begin
      op_amount = exponent_sum[5:0];
    end
  end

  // scalar b operand
  logic [15:0] gen_scalar;

  always_comb begin
    case (gen_scalar_select)
      SCALAR_LOAD:   gen_scalar = 16'd16384;
      SCALAR_UNIT:   gen_scalar = 16'd1;
      SCALAR_ROW_DM: gen_scalar = {1'b0, row_dm[group]};
      default:       gen_scalar = {1'b0, recip_dm};
    endcase
  end

  // interlocks: a read waits for a write still in stages 1 to 5
  logic [4:0]  write_valid;
  logic [1:0]  write_bank [5];
  logic [5:0]  write_address [5];
  logic        reads_a;
  logic [1:0]  read_a_bank;
  logic        reads_b;
  logic [1:0]  read_b_bank;
  logic        reads_gain;
  logic        reads_vector;
  logic        hazard;
  logic        fifo_stall;
  logic        issue;

  always_comb begin
    write_valid = {pending_write, op_scale};
    write_bank[0] = op_write_bank;
    write_address[0] = op_write_address;
    for (int s = 1; s < 5; s++) begin
      write_bank[s] = pending_bank[2 * (s - 1) +: 2];
      write_address[s] = pending_address[6 * (s - 1) +: 6];
    end

    reads_a = (gen_mac || gen_scale || gen_copy) && (gen_a_src < SRC_FIFO);
    read_a_bank = gen_a_src[1:0];
    reads_b = (gen_mac || gen_scale) && (gen_b_src == B_V || gen_b_src == B_YC);
    read_b_bank = (gen_b_src == B_V) ? BANK_V : BANK_YC;
    reads_gain = (gen_mac || gen_scale) && (gen_b_src == B_GAIN);
    reads_vector = gen_store || gen_load;

    // a copy writes the vector at the end of stage 2
    hazard = op_copy && ((reads_a && read_a_bank == BANK_V && op_write_address == gen_a_address) ||
                         (reads_b && read_b_bank == BANK_V && op_write_address == gen_b_address) ||
                         reads_vector);
    for (int s = 0; s < 5; s++) begin
      if (write_valid[s]) begin
        if (reads_a && write_bank[s] == read_a_bank && write_address[s] == gen_a_address) begin
          hazard = 1'b1;
        end
        if (reads_b && write_bank[s] == read_b_bank && write_address[s] == gen_b_address) begin
          hazard = 1'b1;
        end
        if (reads_gain && write_bank[s] == BANK_GAIN) begin
          hazard = 1'b1;
        end
        if (reads_vector && write_bank[s] == BANK_V) begin
          hazard = 1'b1;
        end
      end
    end

    fifo_stall = (gen_mac || gen_copy) && (gen_a_src == SRC_FIFO) && !fifo_ready;
    issue = gen_valid && !hazard && !fifo_stall;
  end

  // packet header
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin <= 6'd0;
      frame <= 2'd0;
      iterations_m1 <= 4'd0;
      loading <= 4'd0;
    end else if (phase == P_IDLE && pkt_valid && init_done) begin
      bin <= pkt_bin;
      frame <= pkt_frame;
      iterations_m1 <= pkt_iterations_m1;
      loading <= pkt_loading;
    end
  end

  // schedule
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= P_IDLE;
      step <= S_MAC;
      group <= 3'd0;
      member <= 3'd0;
      term <= 4'd0;
      iteration <= 4'd0;
      group_wait <= 3'd0;
      cov_start <= 1'b0;
      pkt_take <= 1'b0;
      fetch_start <= 1'b0;
      tx_load <= 1'b0;
    end else begin
      cov_start <= 1'b0;
      pkt_take <= 1'b0;
      fetch_start <= 1'b0;
      tx_load <= 1'b0;
      if (group_wait != 3'd0) begin
        group_wait <= group_wait - 3'd1;
      end

      case (phase)
        P_IDLE: begin
          if (pkt_valid && init_done) begin
            cov_start <= 1'b1;
            phase <= P_COV;
          end
        end

        P_COV: begin
          if (cov_done) begin
            pkt_take <= 1'b1;
            fetch_start <= 1'b1;
            phase <= P_CHOLESKY;
            step <= S_MAC;
            group <= 3'd0;
            member <= 3'd0;
            term <= 4'd0;
          end
        end

        default: begin
          if (step == S_MAC && issue) begin
            if (!last_term) begin
              term <= term + 4'd1;
            end else begin
              term <= 4'd0;
              if (!last_member) begin
                member <= member + 3'd1;
              end else begin
                member <= 3'd0;
                group_wait <= 3'd7;
                if (phase == P_BAN_A) begin
                  phase <= P_BAN_B;
                end else begin
                  step <= S_WAIT;
                end
              end
            end
          end

          if (step == S_WAIT && wait_done) begin
            step <= S_SCALE;
            if (phase == P_NORM && norm_zero) begin
              phase <= P_UNIT;
            end else if (phase == P_BAN_B) begin
              phase <= gain_bad ? P_LOAD : P_GAIN;
              step <= gain_bad ? S_SCALE : S_MAC;
            end
          end

          if (step == S_SCALE && issue) begin
            if (!last_member) begin
              member <= member + 3'd1;
            end else begin
              member <= 3'd0;
              term <= 4'd0;
              step <= S_MAC;
              case (phase)
                P_CHOLESKY: begin
                  if (group == 3'd7) begin
                    phase <= P_Y;
                    group <= 3'd0;
                  end else begin
                    group <= group + 3'd1;
                  end
                end
                P_Y: begin
                  if (group == 3'd7) begin
                    phase <= P_C_DIAGONAL;
                    group <= 3'd0;
                  end else begin
                    group <= group + 3'd1;
                  end
                end
                P_C_OFF: begin
                  phase <= P_C_DIAGONAL;
                end
                P_C_DIAGONAL: begin
                  if (group == 3'd7) begin
                    phase <= P_WARM_COPY;
                    step <= S_SCALE;
                  end else begin
                    phase <= P_C_OFF;
                    group <= group + 3'd1;
                  end
                end
                P_WARM_COPY: begin
                  phase <= P_WARM;
                end
                P_WARM: begin
                  phase <= P_ITERATE;
                  iteration <= 4'd0;
                end
                P_ITERATE: begin
                  if (iteration == iterations_m1) begin
                    phase <= P_BACK;
                    group <= 3'd7;
                  end else begin
                    iteration <= iteration + 4'd1;
                  end
                end
                P_BACK: begin
                  if (group == 3'd0) begin
                    phase <= P_ALIGN;
                    step <= S_SCALE;
                  end else begin
                    group <= group - 3'd1;
                  end
                end
                P_ALIGN: begin
                  phase <= P_NORM;
                end
                P_NORM, P_UNIT: begin
                  phase <= P_STORE;
                  step <= S_SCALE;
                end
                P_STORE: begin
                  phase <= P_BAN_U;
                end
                P_BAN_U: begin
                  phase <= P_BAN_A;
                end
                P_GAIN: begin
                  phase <= P_SCALE_W;
                  step <= S_SCALE;
                end
                P_SCALE_W: begin
                  phase <= P_LOAD;
                  step <= S_SCALE;
                end
                P_LOAD: begin
                  phase <= P_IDLE;
                  tx_load <= 1'b1;
                end
                default: begin
                  phase <= P_IDLE;
                end
              endcase
            end
          end
        end
      endcase
    end
  end

  // flags and weight exponent
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pivot_clamp <= 1'b0;
      zero_vector <= 1'b0;
      gain_unit <= 1'b0;
      group_zero <= 1'b0;
      tx_exponent <= 8'd0;
    end else begin
      if (phase == P_IDLE && pkt_valid && init_done) begin
        pivot_clamp <= 1'b0;
        zero_vector <= 1'b0;
        gain_unit <= 1'b0;
      end
      if (capture && capture_type == CAPTURE_PIVOT && $signed(accumulator_re) <= 40'sd0) begin
        pivot_clamp <= 1'b1;
      end
      if (step == S_WAIT && wait_done) begin
        case (phase)
          P_WARM, P_ITERATE: begin
            group_zero <= !group_nonzero;
            if (!group_nonzero) begin
              zero_vector <= 1'b1;
            end
          end
          P_NORM: begin
            if (norm_zero) begin
              zero_vector <= 1'b1;
            end
          end
          P_BAN_B: begin
            if (gain_bad) begin
              gain_unit <= 1'b1;
              tx_exponent <= 8'd1;
            end
          end
          // we = ge + 30 = beta - 2 - n, because w carries 1.0 at 2^14 and the weight is wm * 2^(we - 15)
          P_GAIN: begin
            tx_exponent <= 8'(group_bits) - 8'd2 - 8'(recip_n);
          end
          default: begin
          end
        endcase
      end
    end
  end

  assign tx_flags = {5'd0, gain_unit, zero_vector, pivot_clamp};

  // exponent bookkeeping: the new exponent is registered at the end of a group and applied one cycle later,
  // before the next group can read it
  logic          apply;
  logic [EW-1:0] new_exponent;
  logic [EW-1:0] less_15;
  logic [EW-1:0] f_c_less_15;
  logic [EW-1:0] max_first;
  logic [EW-1:0] max_second;
  logic [EW-1:0] max_less_15;
  logic [EW-1:0] first_operand;
  logic          write_y;
  logic          write_c;
  logic          write_d;
  logic          write_row;
  logic          y_end_issue;
  logic          cholesky_end_issue;
  logic          y_end;
  logic          cholesky_end;
  logic [EW-1:0] y0_less_15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply <= 1'b0;
    end else begin
      apply <= group_end && (phase == P_Y || phase == P_C_OFF || phase == P_C_DIAGONAL || phase == P_WARM ||
                             phase == P_ITERATE || phase == P_BACK);
    end
  end

  always_ff @(posedge clk) begin
    if (group_end) begin
      new_exponent <= group_exponent;
      less_15 <= ((phase == P_BACK) ? exponent_v : exponent_y[group]) - EW'(15);
      f_c_less_15 <= emax(f_c, exponent_y[group] - EW'(15));
    end
  end

  assign first_operand = (phase == P_Y) ? f_y : (phase == P_BACK) ? f_back : f_c;
  assign max_first = emax(first_operand, new_exponent);
  assign max_second = emax((phase == P_BACK) ? exponent_g : f_cd, new_exponent);
  assign max_less_15 = emax(less_15, new_exponent);

  assign write_y = apply && (phase == P_Y || phase == P_BACK);
  assign write_c = apply && (phase == P_C_OFF);
  assign write_d = apply && (phase == P_C_DIAGONAL);
  assign write_row = group_end && (phase == P_CHOLESKY);
  assign y_end_issue = (step == S_SCALE) && issue && last_member && (phase == P_Y) && (group == 3'd7);
  assign cholesky_end_issue = (step == S_SCALE) && issue && last_member && (phase == P_CHOLESKY) &&
                              (group == 3'd7);

  // the running maxima start one cycle after the last issue of a phase, well before the next phase reads them,
  // so that the issue logic does not reach their registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_end <= 1'b0;
      cholesky_end <= 1'b0;
    end else begin
      y_end <= y_end_issue;
      cholesky_end <= cholesky_end_issue;
    end
  end

  assign y0_less_15 = exponent_y[0] - EW'(15);

  for (genvar r = 0; r < 8; r++) begin : g_row
    logic          y_clk;
    logic          d_clk;
    logic          row_clk;
    logic [EW-1:0] y_value;
    logic [EW-1:0] d_value;
    logic [3:0]    n_value;
    logic [14:0]   dm_value;

    clock_gate u_y_gate (
      .clk         (clk),
      .enable      (write_y && (group == 3'(r))),
      .test_enable (scan_en),
      .gated_clk   (y_clk)
    );

    clock_gate u_d_gate (
      .clk         (clk),
      .enable      (write_d && (group == 3'(r))),
      .test_enable (scan_en),
      .gated_clk   (d_clk)
    );

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (write_row && (group == 3'(r))),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge y_clk) begin
      y_value <= new_exponent;
    end

    always_ff @(posedge d_clk) begin
      d_value <= new_exponent;
    end

    always_ff @(posedge row_clk) begin
      n_value <= recip_n[3:0];
      dm_value <= recip_dm;
    end

    assign exponent_y[r] = y_value;
    assign exponent_d[r] = d_value;
    assign shift_n[r] = n_value;
    assign row_dm[r] = dm_value;
  end

  // off-diagonal exponents of C, rows 1 to 7
  assign exponent_c[0] = '0;

  for (genvar r = 1; r < 8; r++) begin : g_c_row
    logic          c_clk;
    logic [EW-1:0] c_value;

    clock_gate u_c_gate (
      .clk         (clk),
      .enable      (write_c && (group == 3'(r))),
      .test_enable (scan_en),
      .gated_clk   (c_clk)
    );

    always_ff @(posedge c_clk) begin
      c_value <= new_exponent;
    end

    assign exponent_c[r] = c_value;
  end

  // running maxima
  logic f_y_clk;
  logic f_c_clk;
  logic f_diagonal_clk;
  logic f_cd_clk;
  logic f_back_clk;
  logic exponent_v_clk;
  logic exponent_g_clk;

  clock_gate u_f_y_gate (
    .clk         (clk),
    .enable      ((apply && phase == P_Y) || cholesky_end),
    .test_enable (scan_en),
    .gated_clk   (f_y_clk)
  );

  always_ff @(posedge f_y_clk) begin
    f_y <= cholesky_end ? -EW'(15) : max_first;
  end

  // the next off-diagonal row takes eY_i - 15 too; row 0 of C has no off-diagonal part
  clock_gate u_f_c_gate (
    .clk         (clk),
    .enable      ((apply && (phase == P_C_OFF || phase == P_C_DIAGONAL)) || y_end),
    .test_enable (scan_en),
    .gated_clk   (f_c_clk)
  );

  always_ff @(posedge f_c_clk) begin
    if (y_end) begin
      f_c <= y0_less_15;
    end else if (phase == P_C_OFF) begin
      f_c <= emax(f_c_less_15, new_exponent);
    end else begin
      f_c <= max_first;
    end
  end

  clock_gate u_f_diagonal_gate (
    .clk         (clk),
    .enable      ((apply && phase == P_C_OFF) || y_end),
    .test_enable (scan_en),
    .gated_clk   (f_diagonal_clk)
  );

  always_ff @(posedge f_diagonal_clk) begin
    f_diagonal <= y_end ? y0_less_15 : max_less_15;
  end

  clock_gate u_f_cd_gate (
    .clk         (clk),
    .enable      (apply && (phase == P_C_OFF || phase == P_C_DIAGONAL)),
    .test_enable (scan_en),
    .gated_clk   (f_cd_clk)
  );

  always_ff @(posedge f_cd_clk) begin
    f_cd <= (phase == P_C_DIAGONAL && group == 3'd0) ? new_exponent : max_second;
  end

  // the back substitution starts from F = ev - 15
  clock_gate u_f_back_gate (
    .clk         (clk),
    .enable      (apply && phase == P_BACK),
    .test_enable (scan_en),
    .gated_clk   (f_back_clk)
  );

  always_ff @(posedge f_back_clk) begin
    f_back <= (group == 3'd7) ? max_less_15 : max_first;
  end

  clock_gate u_exponent_v_gate (
    .clk         (clk),
    .enable      (apply && (phase == P_WARM || phase == P_ITERATE)),
    .test_enable (scan_en),
    .gated_clk   (exponent_v_clk)
  );

  always_ff @(posedge exponent_v_clk) begin
    if (group_zero) begin
      exponent_v <= '0;
    end else if (phase == P_WARM) begin
      exponent_v <= new_exponent;
    end else begin
      exponent_v <= f_cd + exponent_v + new_exponent;
    end
  end

  clock_gate u_exponent_g_gate (
    .clk         (clk),
    .enable      (apply && phase == P_BACK),
    .test_enable (scan_en),
    .gated_clk   (exponent_g_clk)
  );

  always_ff @(posedge exponent_g_clk) begin
    exponent_g <= (group == 3'd7) ? new_exponent : max_second;
  end

  // scalar captures start the square root and reciprocal
  always_comb begin
    sqrt_start = 1'b0;
    sqrt_operand = accumulator_re[35:0];
    sqrt_chain = 1'b1;
    recip_start = 1'b0;
    recip_operand = accumulator_re[35:0];
    if (capture) begin
      case (capture_type)
        CAPTURE_PIVOT: begin
          sqrt_start = 1'b1;
          if ($signed(accumulator_re) <= 40'sd0) begin
            sqrt_operand = 36'd1 << (5'd28 - {1'b0, loading});
          end
        end
        CAPTURE_NORM: begin
          sqrt_start = (accumulator_re != 40'd0);
        end
        CAPTURE_A: begin
          recip_start = !accumulator_re[39] && (accumulator_re != 40'd0);
        end
        CAPTURE_B: begin
          sqrt_start = (accumulator_re != 40'd0);
          sqrt_operand = {accumulator_re[34:0], 1'b0};
          sqrt_chain = 1'b0;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_zero <= 1'b0;
      gain_bad <= 1'b0;
    end else if (capture) begin
      case (capture_type)
        CAPTURE_NORM: begin
          norm_zero <= (accumulator_re == 40'd0);
        end
        CAPTURE_A: begin
          gain_bad <= accumulator_re[39] || (accumulator_re == 40'd0);
        end
        CAPTURE_B: begin
          if (accumulator_re == 40'd0) begin
            gain_bad <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // operation register, stage 1
  assign store = issue && gen_store;
  assign store_word = member[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_mac <= 1'b0;
      op_scale <= 1'b0;
      op_copy <= 1'b0;
      op_pop <= 1'b0;
    end else begin
      op_mac <= issue && gen_mac;
      op_scale <= issue && gen_scale;
      op_copy <= issue && gen_copy;
      op_pop <= issue && (gen_mac || gen_copy) && (gen_a_src == SRC_FIFO);
    end
  end

  always_ff @(posedge clk) begin
    op_a_src <= gen_a_src;
    op_l_address <= gen_a_address;
    op_yc_address <= (gen_a_src == SRC_YC) ? gen_a_address : gen_b_address;
    op_v_address <= (gen_a_src == SRC_V) ? gen_a_address[2:0] : gen_b_address[2:0];
    op_conj_a <= gen_conj_a;
    op_b_src <= gen_b_src;
    op_conj_b <= gen_conj_b;
    op_scalar <= gen_scalar;
    op_f_select <= gen_f_select;
    op_e_select <= gen_e_select;
    op_e_index <= gen_e_index;
    op_o_select <= gen_o_select;
    op_first <= (term == 4'd0);
    op_last <= last_term;
    op_subtract <= gen_subtract;
    op_member <= gen_member;
    op_group_first <= gen_group_first;
    op_capture <= gen_capture;
    op_readout_group <= gen_readout_group;
    op_readout_shift <= recip_n + 6'd15;
    op_write_bank <= gen_write_bank;
    op_write_address <= gen_write_address;
  end

endmodule
