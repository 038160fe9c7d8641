module figeac_bf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic [63:0] stft_data,
  input  logic        stft_valid,
  input  logic        stft_first,
  input  logic [1:0]  stft_frame,
  output logic        stft_ready,
  output logic [31:0] beam_data,
  output logic        beam_valid,
  output logic        beam_first,
  input  logic        beam_ready,
  input  logic [7:0]  mask_data,
  input  logic        mask_valid,
  input  logic        mask_first,
  input  logic [1:0]  mask_frame,
  output logic        mask_ready,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  input  logic [2:0]  pprot,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [20:0] scan_in,
  output logic [20:0] scan_out
);

  // resets
  logic       core_rst_n;
  logic       apb_rst_n;
  logic [3:0] slice_rst_n;

  rst_ctrl u_rst_ctrl (
    .clk         (clk),
    .pclk        (pclk),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .test_mode   (test_mode),
    .core_rst_n  (core_rst_n),
    .apb_rst_n   (apb_rst_n),
    .slice_rst_n (slice_rst_n)
  );

  // registers and crossings
  logic [19:0] config_apb;
  logic [19:0] config_core;
  logic        config_landed;
  logic [6:0]  status_core;
  logic [6:0]  status_apb;
  logic        frames_load;
  logic [15:0] frames_apb;
  logic        frame_taken;

  apb_regs u_apb_regs (
    .pclk          (pclk),
    .apb_rst_n     (apb_rst_n),
    .scan_en       (scan_en),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .pstrb         (pstrb),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .config_value  (config_apb),
    .status_arrive (status_apb),
    .frames_load   (frames_load),
    .frames_value  (frames_apb)
  );

  cdc u_cdc (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .pclk          (pclk),
    .apb_rst_n     (apb_rst_n),
    .scan_en       (scan_en),
    .config_apb    (config_apb),
    .config_core   (config_core),
    .config_landed (config_landed),
    .status_core   (status_core),
    .frame_taken   (frame_taken),
    .status_apb    (status_apb),
    .frames_load   (frames_load),
    .frames_apb    (frames_apb)
  );

  // start of operation
  logic credits_seen;
  logic started;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      started <= 1'b0;
    end else if (config_landed && credits_seen) begin
      started <= 1'b1;
    end
  end

  // pairing at the ports
  logic        stft_generation;
  logic        mask_block;
  logic        decision_valid;
  logic        decision_pair;
  logic        decision_generation;
  logic        decision_taken;
  logic [3:0]  alive;
  logic [3:0]  generation;
  logic [3:0]  alive_view;
  logic [3:0]  generation_view;
  logic        frame_discarded;
  logic        mask_dropped;

  pairing u_pairing (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .stft_accept     (stft_valid && stft_ready),
    .stft_first      (stft_first),
    .stft_frame      (stft_frame),
    .stft_generation (stft_generation),
    .mask_accept     (mask_valid && mask_ready),
    .mask_first      (mask_first),
    .mask_frame      (mask_frame),
    .mask_block      (mask_block),
    .decision_valid  (decision_valid),
    .decision_pair   (decision_pair),
    .decision_generation (decision_generation),
    .decision_taken  (decision_taken),
    .alive           (alive),
    .generation      (generation),
    .alive_view      (alive_view),
    .generation_view (generation_view),
    .frame_discarded (frame_discarded),
    .mask_dropped    (mask_dropped)
  );

  // inputs
  logic [1:0]  pending_valid;
  logic [1:0]  pending_high;
  logic [1:0]  pending_generation;
  logic [1:0]  pending_masked;
  logic [8:0]  slot_limit_0;
  logic [8:0]  slot_limit_1;
  logic        frame_start;
  logic [1:0]  frame_number;
  logic        frame_generation;
  logic        frame_break;
  logic        frame_filled;
  logic        frame_parity;
  logic        stft_framing;
  logic        stft_write_valid;
  logic [10:0] stft_write_address;
  logic [63:0] stft_write_data;

  stft_in u_stft_in (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .started       (started),
    .stft_data     (stft_data),
    .stft_valid    (stft_valid),
    .stft_first    (stft_first),
    .stft_frame    (stft_frame),
    .stft_ready    (stft_ready),
    .stft_generation (stft_generation),
    .alive_view    (alive_view),
    .generation_view (generation_view),
    .pending_valid    (pending_valid),
    .slot_limit_0  (slot_limit_0),
    .slot_limit_1  (slot_limit_1),
    .frame_start   (frame_start),
    .frame_number  (frame_number),
    .frame_generation (frame_generation),
    .frame_break   (frame_break),
    .frame_filled  (frame_filled),
    .frame_parity  (frame_parity),
    .framing_error (stft_framing),
    .write_valid   (stft_write_valid),
    .write_address (stft_write_address),
    .write_data    (stft_write_data)
  );

  logic       mask_pair;
  logic       mask_filled;
  logic       mask_parity;
  logic       mask_framing;
  logic       mask_write_valid;
  logic [7:0] mask_write_bin;
  logic       mask_write_lane;
  logic [7:0] mask_write_data;

  mask_in u_mask_in (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .started       (started),
    .mask_data     (mask_data),
    .mask_valid    (mask_valid),
    .mask_first    (mask_first),
    .mask_frame    (mask_frame),
    .mask_ready    (mask_ready),
    .mask_block    (mask_block),
    .decision_valid (decision_valid),
    .decision_pair (decision_pair),
    .decision_generation (decision_generation),
    .decision_taken (decision_taken),
    .alive         (alive),
    .generation    (generation),
    .pending_valid    (pending_valid),
    .pending_high     (pending_high),
    .pending_generation (pending_generation),
    .pending_masked   (pending_masked),
    .slot_limit_0  (slot_limit_0),
    .slot_limit_1  (slot_limit_1),
    .mask_pair     (mask_pair),
    .mask_filled   (mask_filled),
    .mask_parity   (mask_parity),
    .framing_error (mask_framing),
    .write_valid   (mask_write_valid),
    .write_bin     (mask_write_bin),
    .write_lane    (mask_write_lane),
    .write_data    (mask_write_data)
  );

  // buffers
  logic        beam_read_request;
  logic [10:0] beam_read_address;
  logic        beam_read_grant;
  logic        beam_read_valid;
  logic        dispatch_read_request;
  logic [10:0] dispatch_read_address;
  logic        dispatch_read_grant;
  logic        dispatch_read_valid;
  logic [63:0] frame_read_data;

  frame_buf u_frame_buf (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .write_valid         (stft_write_valid),
    .write_address       (stft_write_address),
    .write_data          (stft_write_data),
    .beam_request        (beam_read_request),
    .beam_address        (beam_read_address),
    .beam_grant          (beam_read_grant),
    .dispatch_request    (dispatch_read_request),
    .dispatch_address    (dispatch_read_address),
    .dispatch_grant      (dispatch_read_grant),
    .read_data           (frame_read_data),
    .beam_data_valid     (beam_read_valid),
    .dispatch_data_valid (dispatch_read_valid)
  );

  logic       mask_read_request;
  logic [7:0] mask_read_bin;
  logic       mask_read_lane;
  logic       mask_read_grant;
  logic [7:0] mask_read_data;
  logic       mask_read_valid;

  mask_buf u_mask_buf (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .write_valid     (mask_write_valid),
    .write_bin       (mask_write_bin),
    .write_lane      (mask_write_lane),
    .write_data      (mask_write_data),
    .read_request    (mask_read_request),
    .read_bin        (mask_read_bin),
    .read_lane       (mask_read_lane),
    .read_grant      (mask_read_grant),
    .read_data       (mask_read_data),
    .read_data_valid (mask_read_valid)
  );

  // dispatch to the slices
  logic [7:0]  beam_read_bin;
  logic        beam_frame_free;
  logic        head_valid;
  logic        head_parity;
  logic [3:0]  head_shift;
  logic [3:0]  bin_valid;
  logic [3:0]  bin_first;
  logic [31:0] bin_data;
  logic [3:0]  bin_credit;

  dispatch u_dispatch (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .config_core      (config_core),
    .frame_start      (frame_start),
    .frame_number     (frame_number),
    .frame_generation (frame_generation),
    .frame_break      (frame_break),
    .frame_filled     (frame_filled),
    .frame_parity     (frame_parity),
    .mask_pair        (mask_pair),
    .mask_filled      (mask_filled),
    .mask_parity      (mask_parity),
    .beam_read_bin    (beam_read_bin),
    .beam_frame_free  (beam_frame_free),
    .alive            (alive),
    .generation       (generation),
    .pending_valid       (pending_valid),
    .pending_high        (pending_high),
    .pending_generation  (pending_generation),
    .pending_masked      (pending_masked),
    .slot_limit_0     (slot_limit_0),
    .slot_limit_1     (slot_limit_1),
    .head_valid       (head_valid),
    .head_parity      (head_parity),
    .head_shift       (head_shift),
    .read_request     (dispatch_read_request),
    .read_address     (dispatch_read_address),
    .read_grant       (dispatch_read_grant),
    .read_data        (frame_read_data),
    .read_data_valid  (dispatch_read_valid),
    .mask_request     (mask_read_request),
    .mask_bin         (mask_read_bin),
    .mask_lane        (mask_read_lane),
    .mask_grant       (mask_read_grant),
    .mask_value       (mask_read_data),
    .mask_value_valid (mask_read_valid),
    .bin_valid        (bin_valid),
    .bin_first        (bin_first),
    .bin_data         (bin_data),
    .bin_credit       (bin_credit),
    .credits_seen     (credits_seen)
  );

  // weights from the slices
  logic [3:0]  wgt_valid;
  logic [3:0]  wgt_first;
  logic [31:0] wgt_data;
  logic [3:0]  wgt_credit;
  logic [3:0]  release_buffer;
  logic [3:0]  weight_full;
  logic [1:0]  select_slice;
  logic [2:0]  select_mic;
  logic [31:0] weight;
  logic [7:0]  exponent;
  logic [2:0]  slice_flags;

  collect u_collect (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .wgt_valid      (wgt_valid),
    .wgt_first      (wgt_first),
    .wgt_data       (wgt_data),
    .wgt_credit     (wgt_credit),
    .release_buffer (release_buffer),
    .full           (weight_full),
    .select_slice   (select_slice),
    .select_mic     (select_mic),
    .weight         (weight),
    .exponent       (exponent),
    .flags_event    (slice_flags)
  );

  beam u_beam (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_parity     (head_parity),
    .head_shift      (head_shift),
    .weight_full     (weight_full),
    .select_slice    (select_slice),
    .select_mic      (select_mic),
    .weight          (weight),
    .exponent        (exponent),
    .release_buffer  (release_buffer),
    .read_request    (beam_read_request),
    .read_address    (beam_read_address),
    .read_grant      (beam_read_grant),
    .read_data       (frame_read_data),
    .read_data_valid (beam_read_valid),
    .read_bin        (beam_read_bin),
    .frame_free      (beam_frame_free),
    .beam_data       (beam_data),
    .beam_valid      (beam_valid),
    .beam_first      (beam_first),
    .beam_ready      (beam_ready),
    .frame_taken     (frame_taken)
  );

  // status events in STATUS bit order
  assign status_core = {slice_flags, frame_discarded, mask_dropped, mask_framing, stft_framing};

  // slices, with one top flop on each scan chain on the way in and on the way out
  logic [15:0] slice_scan_in;
  logic [15:0] slice_scan_out;
  logic [15:0] slice_scan_out_q;

  always_ff @(posedge clk) begin
    slice_scan_in <= scan_in[20:5];
    slice_scan_out_q <= slice_scan_out;
  end

  assign scan_out = {slice_scan_out_q, 5'd0};

  bf_slice u_slice0 (
    .clk        (clk),
    .rst_n      (slice_rst_n[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (slice_scan_in[3:0]),
    .scan_out   (slice_scan_out[3:0]),
    .bin_valid  (bin_valid[0]),
    .bin_first  (bin_first[0]),
    .bin_data   (bin_data[7:0]),
    .bin_credit (bin_credit[0]),
    .wgt_valid  (wgt_valid[0]),
    .wgt_first  (wgt_first[0]),
    .wgt_data   (wgt_data[7:0]),
    .wgt_credit (wgt_credit[0])
  );

  bf_slice u_slice1 (
    .clk        (clk),
    .rst_n      (slice_rst_n[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (slice_scan_in[7:4]),
    .scan_out   (slice_scan_out[7:4]),
    .bin_valid  (bin_valid[1]),
    .bin_first  (bin_first[1]),
    .bin_data   (bin_data[15:8]),
    .bin_credit (bin_credit[1]),
    .wgt_valid  (wgt_valid[1]),
    .wgt_first  (wgt_first[1]),
    .wgt_data   (wgt_data[15:8]),
    .wgt_credit (wgt_credit[1])
  );

  bf_slice u_slice2 (
    .clk        (clk),
    .rst_n      (slice_rst_n[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (slice_scan_in[11:8]),
    .scan_out   (slice_scan_out[11:8]),
    .bin_valid  (bin_valid[2]),
    .bin_first  (bin_first[2]),
    .bin_data   (bin_data[23:16]),
    .bin_credit (bin_credit[2]),
    .wgt_valid  (wgt_valid[2]),
    .wgt_first  (wgt_first[2]),
    .wgt_data   (wgt_data[23:16]),
    .wgt_credit (wgt_credit[2])
  );

  bf_slice u_slice3 (
    .clk        (clk),
    .rst_n      (slice_rst_n[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (slice_scan_in[15:12]),
    .scan_out   (slice_scan_out[15:12]),
    .bin_valid  (bin_valid[3]),
    .bin_first  (bin_first[3]),
    .bin_data   (bin_data[31:24]),
    .bin_credit (bin_credit[3]),
    .wgt_valid  (wgt_valid[3]),
    .wgt_first  (wgt_first[3]),
    .wgt_data   (wgt_data[31:24]),
    .wgt_credit (wgt_credit[3])
  );

endmodule
