module operand_fetch #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [5:0]   bin,
  input  logic         cov_busy,
  input  logic [6:0]   noise_norm_shift,
  input  logic         noise_zero,
  input  logic [6:0]   speech_norm_shift,
  input  logic         speech_zero,

  // covariance read port
  output logic         eng_cov_enable,
  output logic         eng_cov_select,
  output logic [10:0]  eng_cov_address,
  input  logic [63:0]  eng_cov_read_data,

  // weight memory port
  output logic         eng_w_enable,
  output logic         eng_w_write,
  output logic [7:0]   eng_w_address,
  output logic [63:0]  eng_w_write_data,
  input  logic [63:0]  eng_w_read_data,
  input  logic         store,
  input  logic [1:0]   store_word,
  input  logic [255:0] v_words,

  // operand queue
  output logic [31:0]  head,
  output logic         ready_next,
  input  logic         pop
);

  localparam logic [2:0] STREAM_NOISE_TRIANGLE = 3'd0;
  localparam logic [2:0] STREAM_SPEECH_TRIANGLE = 3'd1;
  localparam logic [2:0] STREAM_WEIGHTS = 3'd2;
  localparam logic [2:0] STREAM_NOISE_FULL = 3'd3;
  localparam logic [2:0] STREAM_IDLE = 3'd4;

  localparam logic [1:0] KIND_DIAGONAL = 2'd0;
  localparam logic [1:0] KIND_UPPER = 2'd1;
  localparam logic [1:0] KIND_RAW = 2'd2;

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [2:0] stream;
  logic [2:0] row;
  logic [2:0] column;

  // entry of the current request
  logic [2:0] low_index;
  logic [2:0] high_index;
  logic [1:0] kind;
  logic       speech;
  logic [4:0] entry;
  logic [4:0] row_offset;

  always_comb begin
    speech = (stream == STREAM_SPEECH_TRIANGLE);
    if (stream == STREAM_WEIGHTS) begin
      kind = KIND_RAW;
    end else if (row == column) begin
      kind = KIND_DIAGONAL;
    end else begin
      kind = KIND_UPPER;
    end
    if (column < row) begin
      low_index = column;
      high_index = row;
    end else begin
      low_index = row;
      high_index = column;
    end
    case (low_index)
      3'd0: row_offset = 5'd4;
      3'd1: row_offset = 5'd11;
      3'd2: row_offset = 5'd17;
      3'd3: row_offset = 5'd22;
      3'd4: row_offset = 5'd26;
      3'd5: row_offset = 5'd29;
      default: row_offset = 5'd31;
    endcase
    if (kind == KIND_UPPER) begin
      entry = row_offset + {2'd0, high_index - low_index - 3'd1};
    end else begin
      entry = {3'd0, column[2:1]};
    end
  end

  // a store is taken one cycle after its issue, to keep the sequencer's issue logic off the memory port; the
  // vector registers do not change within that cycle
  logic       store_held;
  logic [1:0] store_word_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_held <= 1'b0;
      store_word_held <= 2'd0;
    end else begin
      store_held <= store;
      store_word_held <= store_word;
    end
  end

  // queue occupancy, with reads in flight counted as taken
  logic [COUNT_WIDTH-1:0] count;
  logic [2:0]             in_flight;
  logic                   meta1_valid;
  logic                   meta2_valid;
  logic                   meta3_valid;
  logic                   meta4_valid;
  logic [COUNT_WIDTH:0]   occupancy;
  logic                   select_hold;
  logic                   request;
  logic                   cov_request;
  logic                   weight_request;
  logic                   last_entry;

  assign in_flight = 3'(meta1_valid) + 3'(meta2_valid) + 3'(meta3_valid) + 3'(meta4_valid);
  assign occupancy = (COUNT_WIDTH + 1)'(count) - (COUNT_WIDTH + 1)'(pop) + (COUNT_WIDTH + 1)'(in_flight);

  // the select input of the covariance port changes only with no read outstanding
  assign select_hold = (kind != KIND_RAW) && (speech != eng_cov_select) && (in_flight != 3'd0);
  assign request = (stream != STREAM_IDLE) && !cov_busy && !store_held && !select_hold &&
                   (occupancy < (COUNT_WIDTH + 1)'(DEPTH));
  assign cov_request = request && (kind != KIND_RAW);
  assign weight_request = request && (kind == KIND_RAW);

  always_comb begin
    case (stream)
      STREAM_WEIGHTS, STREAM_NOISE_FULL: last_entry = (column == 3'd7) && (row == 3'd7 || stream == STREAM_WEIGHTS);
      default: last_entry = (column == 3'd7) && (row == 3'd7);
    endcase
  end

  // stream counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream <= STREAM_IDLE;
      row <= 3'd0;
      column <= 3'd0;
    end else if (start) begin
      stream <= STREAM_NOISE_TRIANGLE;
      row <= 3'd0;
      column <= 3'd0;
    end else if (request) begin
      if (last_entry) begin
        stream <= stream + 3'd1;
        row <= 3'd0;
        column <= 3'd0;
      end else if (column == 3'd7) begin
        row <= row + 3'd1;
        if (stream == STREAM_NOISE_FULL) begin
          column <= 3'd0;
        end else begin
          column <= row + 3'd1;
        end
      end else begin
        column <= column + 3'd1;
      end
    end
  end

  // memory requests and their descriptions, four cycles to the queue
  logic [1:0] meta1_kind;
  logic       meta1_half;
  logic       meta1_speech;
  logic [1:0] meta2_kind;
  logic       meta2_half;
  logic       meta2_speech;
  logic [1:0] meta3_kind;
  logic       meta3_half;
  logic       meta3_speech;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eng_cov_enable <= 1'b0;
      eng_cov_select <= 1'b0;
      eng_cov_address <= 11'd0;
      eng_w_enable <= 1'b0;
      eng_w_write <= 1'b0;
      eng_w_address <= 8'd0;
      meta1_valid <= 1'b0;
      meta2_valid <= 1'b0;
      meta3_valid <= 1'b0;
      meta4_valid <= 1'b0;
    end else begin
      eng_cov_enable <= cov_request;
      if (cov_request) begin
        eng_cov_select <= speech;
        eng_cov_address <= {bin, entry};
      end
      eng_w_enable <= store_held | weight_request;
      eng_w_write <= store_held;
      if (store_held) begin
        eng_w_address <= {bin, store_word_held};
      end else if (weight_request) begin
        eng_w_address <= {bin, column[2:1]};
      end
      meta1_valid <= request;
      meta2_valid <= meta1_valid;
      meta3_valid <= meta2_valid;
      meta4_valid <= meta3_valid;
    end
  end

  always_ff @(posedge clk) begin
    meta1_kind <= kind;
    meta1_half <= column[0];
    meta1_speech <= speech;
    meta2_kind <= meta1_kind;
    meta2_half <= meta1_half;
    meta2_speech <= meta1_speech;
    meta3_kind <= meta2_kind;
    meta3_half <= meta2_half;
    meta3_speech <= meta2_speech;
  end

  // weights to store come straight from the vector registers, stable while stored
  always_comb begin
    case (eng_w_address[1:0])
      2'd0:    eng_w_write_data = v_words[63:0];
      2'd1:    eng_w_write_data = v_words[127:64];
      2'd2:    eng_w_write_data = v_words[191:128];
      default: eng_w_write_data = v_words[255:192];
    endcase
  end

  // normalization, sat16(rsh(x, h)), with the shifter amount h + 15 formed from the static shifts
  function automatic logic [5:0] amount_of(input logic [6:0] shift);
    logic signed [7:0] amount;
    logic [5:0]        result;
    amount = 8'($signed(shift)) + 8'sd15;
    if (amount < 8'sd0) begin
      result = 6'd0;
    end else if (amount > 8'sd47) begin
      result = 6'd47;
    end else begin
      result = amount[5:0];
    end
    return result;
  endfunction

  function automatic logic signed [47:0] align(input logic [31:0] x, input logic [5:0] amount);
    return $signed({x, 16'd0}) >>> amount;
  endfunction

  function automatic logic [15:0] round_saturate(input logic signed [47:0] shifted, input logic zero);
    logic signed [47:0] rounded;
    logic [15:0]        result;
    rounded = (shifted + 48'sd1) >>> 1;
    if (zero) begin
      result = 16'd0;
    end else if (rounded > 48'sd32767) begin
      result = 16'h7fff;
    end else if (rounded < -48'sd32768) begin
      result = 16'h8000;
    end else begin
      result = rounded[15:0];
    end
    return result;
  endfunction

  logic [5:0]  amount;
  logic        zero;
  logic [31:0] half_word;
  logic [31:0] part_re;
  logic [31:0] part_im;
  logic [31:0] push_data;

  // stage 4 splits the alignment shift from the rounding
  logic               meta4_raw;
  logic               meta4_zero;
  logic [31:0]        meta4_word;
  logic signed [47:0] meta4_re;
  logic signed [47:0] meta4_im;

  assign amount = amount_of(meta3_speech ? speech_norm_shift : noise_norm_shift);
  assign zero = meta3_speech ? speech_zero : noise_zero;

  always_comb begin
    if (meta3_kind == KIND_RAW) begin
      half_word = meta3_half ? eng_w_read_data[63:32] : eng_w_read_data[31:0];
    end else begin
      half_word = meta3_half ? eng_cov_read_data[63:32] : eng_cov_read_data[31:0];
    end
    if (meta3_kind == KIND_DIAGONAL) begin
      part_re = {1'b0, half_word[30:0]};
      part_im = 32'd0;
    end else begin
      part_re = eng_cov_read_data[31:0];
      part_im = eng_cov_read_data[63:32];
    end
  end

  logic meta4_clk;

  clock_gate u_meta4_gate (
    .clk         (clk),
    .enable      (meta3_valid),
    .test_enable (scan_en),
    .gated_clk   (meta4_clk)
  );

  always_ff @(posedge meta4_clk) begin
    meta4_raw <= (meta3_kind == KIND_RAW);
    meta4_zero <= zero;
    meta4_word <= half_word;
    meta4_re <= align(part_re, amount);
    meta4_im <= align(part_im, amount);
  end

  always_comb begin
    if (meta4_raw) begin
      push_data = meta4_word;
    end else begin
      push_data = {round_saturate(meta4_im, meta4_zero), round_saturate(meta4_re, meta4_zero)};
    end
  end

  // queue
  logic [31:0]              entries [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count_next;

  assign count_next = count + COUNT_WIDTH'(meta4_valid) - COUNT_WIDTH'(pop);
  assign ready_next = (count_next != '0);
  assign head = entries[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      count <= count_next;
      if (meta4_valid) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic gated_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (meta4_valid && (write_pointer == POINTER_WIDTH'(e))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [31:0] value;

    always_ff @(posedge gated_clk) begin
      value <= push_data;
    end

    assign entries[e] = value;
  end

endmodule
