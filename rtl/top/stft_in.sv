module stft_in (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        started,
  input  logic [63:0] stft_data,
  input  logic        stft_valid,
  input  logic        stft_first,
  input  logic [1:0]  stft_frame,
  output logic        stft_ready,
  input  logic        stft_generation,
  input  logic [3:0]  alive_view,
  input  logic [3:0]  generation_view,
  input  logic [1:0]  pending_valid,
  input  logic [8:0]  slot_limit_0,
  input  logic [8:0]  slot_limit_1,
  output logic        frame_start,
  output logic [1:0]  frame_number,
  output logic        frame_generation,
  output logic        frame_break,
  output logic        frame_filled,
  output logic        frame_parity,
  output logic        framing_error,
  output logic        write_valid,
  output logic [10:0] write_address,
  output logic [63:0] write_data
);

  localparam int BEAT_BITS = 68;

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

  assign port_beat = {stft_generation, stft_frame, stft_first, stft_data};
  assign accept = stft_valid && stft_ready;
  assign main_free = !main_valid || pop;
  assign main_load = main_free && (skid_valid || accept);
  assign skid_load = accept && !(main_free && !skid_valid);
  assign skid_valid_next = skid_load || (skid_valid && !main_free);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      stft_ready <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid || accept;
      end
      skid_valid <= skid_valid_next;
      stft_ready <= started && !skid_valid_next;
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

  // framing
  state_t      state;
  logic [1:0]  beat;
  logic [7:0]  bin;
  logic        parity;
  logic        head_first;
  logic [1:0]  head_frame;
  logic        head_generation;
  logic        head_alive;
  logic        head_start;
  logic        head_early;
  logic        head_long;
  logic        head_drop;
  logic        head_body;
  logic        kept;
  logic        keep;
  logic        frame_skip;
  logic [8:0]  start_limit;
  logic [8:0]  body_limit;
  logic        start_ok;
  logic        body_ok;
  logic        last_beat;

  assign head_first = main_beat[64];
  assign head_frame = main_beat[66:65];
  assign head_generation = main_beat[67];
  assign head_alive = alive_view[head_frame] && generation_view[head_frame] == head_generation;

  assign head_start = main_valid && head_first && state != FRAME;
  assign head_early = main_valid && head_first && state == FRAME;
  assign head_long = main_valid && !head_first && state == BETWEEN;
  assign head_drop = main_valid && !head_first && state == DROP;
  assign head_body = main_valid && !head_first && state == FRAME;

  // slot reuse
  // a frame that was discarded while it streams in, or before its bin 0 got here, is still counted but not written
  assign keep = kept && pending_valid[parity];
  assign start_limit = head_frame[0] ? slot_limit_1 : slot_limit_0;
  assign body_limit = parity ? slot_limit_1 : slot_limit_0;
  assign start_ok = !pending_valid[head_frame[0]] && start_limit != 9'd0;
  assign body_ok = {1'b0, bin} < body_limit;
  assign last_beat = beat == 2'd3 && bin == 8'd255;

  assign frame_start = head_start && head_alive && start_ok;
  assign frame_skip = head_start && !head_alive;
  assign frame_number = head_frame;
  assign frame_generation = head_generation;
  assign frame_break = head_early && keep;
  assign frame_filled = head_body && keep && body_ok && last_beat;
  assign frame_parity = parity;
  assign framing_error = head_early || head_long;

  assign write_valid = frame_start || (head_body && keep && body_ok);
  assign write_address = frame_start ? {head_frame[0], 10'd0} : {parity, bin, beat};
  assign write_data = main_beat[63:0];

  assign pop = frame_start || frame_skip || head_long || head_drop || (head_body && (!keep || body_ok));

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= DROP;
      beat <= '0;
      bin <= '0;
      parity <= 1'b0;
      kept <= 1'b0;
    end else begin
      if (frame_start || frame_skip) begin
        state <= FRAME;
        beat <= 2'd1;
        bin <= 8'd0;
        parity <= head_frame[0];
        kept <= frame_start;
      end else if (head_early) begin
        state <= BETWEEN;
      end else if (head_long) begin
        state <= DROP;
      end else if (head_body && pop) begin
        beat <= beat + 2'd1;
        if (beat == 2'd3) begin
          bin <= bin + 8'd1;
        end
        if (last_beat) begin
          state <= BETWEEN;
        end
      end
    end
  end

endmodule
