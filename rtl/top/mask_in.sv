module mask_in (
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       scan_en,
  input  logic       started,
  input  logic [7:0] mask_data,
  input  logic       mask_valid,
  input  logic       mask_first,
  input  logic [1:0] mask_frame,
  output logic       mask_ready,
  input  logic       mask_block,
  input  logic       decision_valid,
  input  logic       decision_pair,
  input  logic       decision_generation,
  output logic       decision_taken,
  input  logic [3:0] alive,
  input  logic [3:0] generation,
  input  logic [1:0] pending_valid,
  input  logic [1:0] pending_high,
  input  logic [1:0] pending_generation,
  input  logic [1:0] pending_masked,
  input  logic [8:0] slot_limit_0,
  input  logic [8:0] slot_limit_1,
  output logic       mask_pair,
  output logic       mask_filled,
  output logic       mask_parity,
  output logic       framing_error,
  output logic       write_valid,
  output logic [7:0] write_bin,
  output logic       write_lane,
  output logic [7:0] write_data
);

  localparam int BEAT_BITS = 11;

  typedef enum logic [1:0] {
    DROP,
    BETWEEN,
    FRAME
  } state_t;

  // input register and skid stage
  logic                 main_valid;
  logic                 skid_valid;
  logic [BEAT_BITS-1:0] main_beat;
  logic [BEAT_BITS-1:0] skid_beat;
  logic [BEAT_BITS-1:0] port_beat;
  logic                 accept;
  logic                 pop;
  logic                 main_free;
  logic                 main_load;
  logic                 skid_load;
  logic                 skid_valid_next;
  logic                 main_clk;
  logic                 skid_clk;

  assign port_beat = {mask_frame, mask_first, mask_data};
  assign accept = mask_valid && mask_ready;
  assign main_free = !main_valid || pop;
  assign main_load = main_free && (skid_valid || accept);
  assign skid_load = accept && !(main_free && !skid_valid);
  assign skid_valid_next = skid_load || (skid_valid && !main_free);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      mask_ready <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid || accept;
      end
      skid_valid <= skid_valid_next;
      // a cycle off after each bin 0, while the pairing unit decides on it
      mask_ready <= started && !skid_valid_next && !(accept && mask_first) && !mask_block;
    end
  end

  clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge main_clk) begin
    main_beat <= skid_valid ? skid_beat : port_beat;
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= port_beat;
  end

  // pairing on bin 0, decided from the port
  logic       head_first;
  logic [1:0] head_frame;
  logic       head_lane;
  logic       target_alive;
  logic       target_started;
  logic [8:0] start_limit;

  assign head_first = main_beat[8];
  assign head_frame = main_beat[10:9];
  assign head_lane = head_frame[0];
  assign target_alive = alive[head_frame] && generation[head_frame] == decision_generation;
  assign target_started = pending_valid[head_lane] && pending_high[head_lane] == head_frame[1] &&
                          pending_generation[head_lane] == decision_generation;
  assign start_limit = head_lane ? slot_limit_1 : slot_limit_0;

  // framing
  state_t     state;
  logic [7:0] bin;
  logic       paired;
  logic       parity;
  logic       head_start;
  logic       head_early;
  logic       head_long;
  logic       head_drop;
  logic       head_body;
  logic       start_write;
  logic       start_skip;
  logic       keep;
  logic [8:0] body_limit;
  logic       body_ok;

  assign head_start = main_valid && head_first && state != FRAME;
  assign head_early = main_valid && head_first && state == FRAME;
  assign head_long = main_valid && !head_first && state == BETWEEN;
  assign head_drop = main_valid && !head_first && state == DROP;
  assign head_body = main_valid && !head_first && state == FRAME;

  // a paired frame waits until its STFT frame has started at the other head
  assign start_write = head_start && decision_valid && decision_pair && target_alive && target_started &&
                       start_limit != 9'd0;
  assign start_skip = head_start && decision_valid && !(decision_pair && target_alive);
  assign decision_taken = start_write || start_skip;

  // the frame that these masks belong to may be dropped or discarded on the way
  assign keep = paired && pending_valid[parity] && pending_masked[parity];
  assign body_limit = parity ? slot_limit_1 : slot_limit_0;
  assign body_ok = {1'b0, bin} < body_limit;

  assign mask_pair = start_write;
  assign mask_filled = head_body && keep && body_ok && bin == 8'd255;
  assign mask_parity = start_write ? head_lane : parity;
  assign framing_error = head_early || head_long;

  assign write_valid = start_write || (head_body && keep && body_ok);
  assign write_bin = start_write ? 8'd0 : bin;
  assign write_lane = start_write ? head_lane : parity;
  assign write_data = main_beat[7:0];

  assign pop = start_write || start_skip || head_long || head_drop || (head_body && (!keep || body_ok));

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= DROP;
      bin <= '0;
      paired <= 1'b0;
      parity <= 1'b0;
    end else begin
      if (start_write || start_skip) begin
        state <= FRAME;
        bin <= 8'd1;
        paired <= start_write;
        parity <= head_lane;
      end else if (head_early) begin
        state <= BETWEEN;
      end else if (head_long) begin
        state <= DROP;
      end else if (head_body && pop) begin
        bin <= bin + 8'd1;
        if (bin == 8'd255) begin
          state <= BETWEEN;
        end
      end
    end
  end

endmodule
