module dispatch (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [19:0] config_core,
  input  logic        frame_start,
  input  logic [1:0]  frame_number,
  input  logic        frame_generation,
  input  logic        frame_break,
  input  logic        frame_filled,
  input  logic        frame_parity,
  input  logic        mask_pair,
  input  logic        mask_filled,
  input  logic        mask_parity,
  input  logic [7:0]  beam_read_bin,
  input  logic        beam_frame_free,
  input  logic [3:0]  alive,
  input  logic [3:0]  generation,
  output logic [1:0]  pending_valid,
  output logic [1:0]  pending_high,
  output logic [1:0]  pending_generation,
  output logic [1:0]  pending_masked,
  output logic [8:0]  slot_limit_0,
  output logic [8:0]  slot_limit_1,
  output logic        head_valid,
  output logic        head_parity,
  output logic [3:0]  head_shift,
  output logic        read_request,
  output logic [10:0] read_address,
  input  logic        read_grant,
  input  logic [63:0] read_data,
  input  logic        read_data_valid,
  output logic        mask_request,
  output logic [7:0]  mask_bin,
  output logic        mask_lane,
  input  logic        mask_grant,
  input  logic [7:0]  mask_value,
  input  logic        mask_value_valid,
  output logic [3:0]  bin_valid,
  output logic [3:0]  bin_first,
  output logic [31:0] bin_data,
  input  logic [3:0]  bin_credit,
  output logic        credits_seen
);

  // dispatch state
  typedef enum logic [1:0] {
    WAIT,
    FETCH,
    SEND
  } state_t;

  state_t     state;
  logic       dispatch_active;
  logic       dispatch_parity;
  logic       dispatch_high;
  logic [7:0] dispatch_bin;
  logic [1:0] slice;
  logic [1:0] waiting;
  logic       target;
  logic       take;
  logic       fetched;
  logic       send_done;
  logic [2:0] words_issued;
  logic [2:0] words_returned;
  logic       mask_issued;
  logic       mask_returned;
  logic [5:0] byte_index;

  // frames still being filled, one per parity
  logic [1:0] pending_vectors_in;
  logic [1:0] pending_masks_in;
  logic [1:0] complete;
  logic [1:0] broken;
  logic [1:0] dead;
  logic [1:0] leave;

  // complete frames waiting for or in dispatch and beam, one per parity
  logic [1:0] done_valid;
  logic [1:0] done_high;
  logic [1:0] done_sent;
  logic       done_older;
  logic [1:0] sent_now;
  logic [1:0] freed_now;

  for (genvar p = 0; p < 2; p++) begin : g_parity
    assign complete[p] = pending_valid[p] && pending_vectors_in[p] && pending_masks_in[p];
    assign broken[p] = frame_break && frame_parity == p;
    // discarded, broken at the port or its number used again, as the pairing unit keeps it
    assign dead[p] = pending_valid[p] && !(alive[{pending_high[p], 1'(p)}] &&
                                          generation[{pending_high[p], 1'(p)}] == pending_generation[p]);
    assign leave[p] = complete[p] || broken[p] || dead[p];

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        pending_valid[p] <= 1'b0;
        pending_high[p] <= 1'b0;
        pending_generation[p] <= 1'b0;
        pending_vectors_in[p] <= 1'b0;
        pending_masked[p] <= 1'b0;
        pending_masks_in[p] <= 1'b0;
      end else if (frame_start && frame_number[0] == p) begin
        pending_valid[p] <= 1'b1;
        pending_high[p] <= frame_number[1];
        pending_generation[p] <= frame_generation;
        pending_vectors_in[p] <= 1'b0;
        pending_masked[p] <= 1'b0;
        pending_masks_in[p] <= 1'b0;
      end else if (leave[p]) begin
        pending_valid[p] <= 1'b0;
      end else begin
        if (frame_filled && frame_parity == p) begin
          pending_vectors_in[p] <= 1'b1;
        end
        if (mask_pair && mask_parity == p) begin
          pending_masked[p] <= 1'b1;
        end
        if (mask_filled && mask_parity == p) begin
          pending_masks_in[p] <= 1'b1;
        end
      end
    end

    assign sent_now[p] = send_done && dispatch_parity == p;
    assign freed_now[p] = beam_frame_free && head_parity == p;

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        done_valid[p] <= 1'b0;
        done_high[p] <= 1'b0;
        done_sent[p] <= 1'b0;
      end else if (complete[p]) begin
        done_valid[p] <= 1'b1;
        done_high[p] <= pending_high[p];
        done_sent[p] <= 1'b0;
      end else if (freed_now[p]) begin
        done_valid[p] <= 1'b0;
      end else if (sent_now[p]) begin
        done_sent[p] <= 1'b1;
      end
    end
  end

  // completion order
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      done_older <= 1'b0;
    end else begin
      // frames complete in arrival order, never two in one cycle
      if (complete[0]) begin
        done_older <= done_valid[1];
      end else if (complete[1]) begin
        done_older <= !done_valid[0];
      end
    end
  end

  // the beam unit works on the oldest complete frame and frees its slots bin by bin
  assign head_valid = |done_valid;
  assign head_parity = (done_valid[0] && done_valid[1]) ? done_older : done_valid[1];

  assign slot_limit_0 = !done_valid[0] ? 9'd256 : (head_parity == 1'b0 ? {1'b0, beam_read_bin} : 9'd0);
  assign slot_limit_1 = !done_valid[1] ? 9'd256 : (head_parity == 1'b1 ? {1'b0, beam_read_bin} : 9'd0);

  // frame configuration registers
  wire [19:0] frame_config [4];

  for (genvar f = 0; f < 4; f++) begin : g_config
    logic config_clk;
    logic [19:0] value;

    clock_gate u_config_gate (
      .clk         (clk),
      .enable      (frame_start && frame_number == 2'(f)),
      .test_enable (scan_en),
      .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk) begin
      value <= config_core;
    end

    assign frame_config[f] = value;
  end

  assign head_shift = frame_config[{done_high[head_parity], head_parity}][19:16];

  // bin credits
  logic [3:0] credit_pulse;
  logic [1:0] credit_count [4];
  logic [3:0] credit_taken;
  logic [3:0] credit_returned;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      credit_pulse <= '0;
      credit_returned <= '0;
    end else begin
      credit_pulse <= bin_credit;
      credit_returned <= credit_returned | credit_pulse;
    end
  end

  assign credits_seen = &credit_returned;

  for (genvar s = 0; s < 4; s++) begin : g_credit
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        credit_count[s] <= '0;
      end else if (credit_pulse[s] && !credit_taken[s]) begin
        credit_count[s] <= credit_count[s] + 2'd1;
      end else if (!credit_pulse[s] && credit_taken[s]) begin
        credit_count[s] <= credit_count[s] - 2'd1;
      end
    end
  end

  assign slice = dispatch_bin[1:0];
  assign waiting = done_valid & ~done_sent;
  assign target = (waiting[0] && waiting[1]) ? done_older : waiting[1];
  assign take = state == WAIT && dispatch_active && credit_count[slice] != 2'd0;
  assign fetched = words_returned == 3'd4 && mask_returned;
  assign send_done = state == SEND && byte_index == 6'd35 && dispatch_bin == 8'd255;

  for (genvar s = 0; s < 4; s++) begin : g_take
    assign credit_taken[s] = take && slice == s;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= WAIT;
      dispatch_active <= 1'b0;
      dispatch_parity <= 1'b0;
      dispatch_high <= 1'b0;
      dispatch_bin <= '0;
      words_issued <= '0;
      words_returned <= '0;
      mask_issued <= 1'b0;
      mask_returned <= 1'b0;
      byte_index <= '0;
    end else begin
      case (state)
        WAIT: begin
          if (!dispatch_active && |waiting) begin
            dispatch_active <= 1'b1;
            dispatch_parity <= target;
            dispatch_high <= done_high[target];
          end
          if (take) begin
            state <= FETCH;
            words_issued <= '0;
            words_returned <= '0;
            mask_issued <= 1'b0;
            mask_returned <= 1'b0;
          end
        end
        FETCH: begin
          if (read_grant) begin
            words_issued <= words_issued + 3'd1;
          end
          if (read_data_valid) begin
            words_returned <= words_returned + 3'd1;
          end
          if (mask_grant) begin
            mask_issued <= 1'b1;
          end
          if (mask_value_valid) begin
            mask_returned <= 1'b1;
          end
          if (fetched) begin
            state <= SEND;
            byte_index <= '0;
          end
        end
        default: begin
          byte_index <= byte_index + 6'd1;
          if (byte_index == 6'd35) begin
            state <= WAIT;
            dispatch_bin <= dispatch_bin + 8'd1;
            if (dispatch_bin == 8'd255) begin
              dispatch_active <= 1'b0;
            end
          end
        end
      endcase
    end
  end

  assign read_request = state == FETCH && !words_issued[2];
  assign read_address = {dispatch_parity, dispatch_bin, words_issued[1:0]};
  assign mask_request = state == FETCH && !mask_issued;
  assign mask_bin = dispatch_bin;
  assign mask_lane = dispatch_parity;

  // packet buffer
  logic [63:0] word [4];
  logic [7:0]  mask_byte;
  logic        mask_clk;

  for (genvar w = 0; w < 4; w++) begin : g_word
    logic word_clk;
    logic [63:0] value;

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (read_data_valid && words_returned[1:0] == 2'(w)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      value <= read_data;
    end

    assign word[w] = value;
  end

  clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (mask_value_valid),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    mask_byte <= mask_value;
  end

  // bin packet bytes
  logic [15:0]  dispatch_config;
  logic [287:0] packet;
  logic [7:0]   packet_byte;

  assign dispatch_config = frame_config[{dispatch_high, dispatch_parity}][15:0];
  assign packet = {word[3], word[2], word[1], word[0], dispatch_config, mask_byte,
                   dispatch_high, dispatch_parity, dispatch_bin[7:2]};
  assign packet_byte = packet[byte_index*8 +: 8];

  // link registers, one set per slice
  for (genvar s = 0; s < 4; s++) begin : g_link
    logic send_here;

    assign send_here = state == SEND && slice == s;

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        bin_valid[s] <= 1'b0;
        bin_first[s] <= 1'b0;
      end else begin
        bin_valid[s] <= send_here;
        bin_first[s] <= send_here && byte_index == 6'd0;
      end
    end

    always_ff @(posedge clk) begin
      bin_data[8*s +: 8] <= send_here ? packet_byte : 8'd0;
    end
  end

endmodule
