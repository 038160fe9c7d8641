module engine #(
  parameter int MAC_LANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // packet from link_rx
  input  logic         init_done,
  input  logic         pkt_valid,
  output logic         pkt_take,
  input  logic [5:0]   pkt_bin,
  input  logic [1:0]   pkt_frame,
  input  logic [3:0]   pkt_iterations_m1,
  input  logic [3:0]   pkt_loading,

  // covariance update
  output logic         cov_start,
  input  logic         cov_done,
  input  logic         cov_busy,
  input  logic [6:0]   noise_norm_shift,
  input  logic         noise_zero,
  input  logic [6:0]   speech_norm_shift,
  input  logic         speech_zero,

  // memory ports
  output logic         eng_cov_enable,
  output logic         eng_cov_select,
  output logic [10:0]  eng_cov_address,
  input  logic [63:0]  eng_cov_read_data,
  output logic         eng_w_enable,
  output logic         eng_w_write,
  output logic [7:0]   eng_w_address,
  output logic [63:0]  eng_w_write_data,
  input  logic [63:0]  eng_w_read_data,

  // weight packet to link_tx
  input  logic         tx_busy,
  output logic         load,
  output logic [5:0]   load_bin,
  output logic [1:0]   load_frame,
  output logic [7:0]   load_exponent,
  output logic [7:0]   load_flags,
  output logic [255:0] load_weights
);

  // one lane; a second lane would need a second accumulator path in the sequencer
  if (MAC_LANES != 1) begin : g_lanes_unsupported
    initial begin
      assert (MAC_LANES == 1) else $error("engine: MAC_LANES must be 1");
    end
  end

  logic        fetch_start;
  logic        fifo_ready;
  logic [31:0] fifo_head;
  logic        store;
  logic [1:0]  store_word;
  logic [3:0]  loading;

  logic        sqrt_start;
  logic [35:0] sqrt_operand;
  logic        sqrt_chain;
  logic        recip_start;
  logic [35:0] recip_operand;
  logic        recip_sqrt_busy;
  logic [17:0] root;
  logic [14:0] recip_dm;
  logic [5:0]  recip_n;

  logic        capture;
  logic [2:0]  capture_type;
  logic [39:0] accumulator_re;
  logic [5:0]  group_bits;
  logic        group_nonzero;
  logic [3:0]  pending_write;
  logic [7:0]  pending_bank;
  logic [23:0] pending_address;

  logic        op_mac;
  logic        op_scale;
  logic        op_copy;
  logic        op_pop;
  logic [3:0]  op_a_src;
  logic [5:0]  op_l_address;
  logic [5:0]  op_yc_address;
  logic [2:0]  op_v_address;
  logic        op_conj_a;
  logic [2:0]  op_b_src;
  logic        op_conj_b;
  logic [15:0] op_scalar;
  logic [5:0]  op_amount;
  logic        op_first;
  logic        op_last;
  logic        op_subtract;
  logic [2:0]  op_member;
  logic        op_group_first;
  logic [2:0]  op_capture;
  logic        op_readout_group;
  logic [5:0]  op_readout_shift;
  logic [1:0]  op_write_bank;
  logic [5:0]  op_write_address;

  logic [31:0] l_data;
  logic [31:0] yc_data;
  logic [31:0] v_data;
  logic        copy_enable;
  logic [2:0]  copy_address;
  logic [31:0] copy_data;
  logic [255:0] v_words;
  logic        write_enable;
  logic [1:0]  write_bank;
  logic [5:0]  write_address;
  logic [31:0] write_data;

  sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .init_done         (init_done),
    .pkt_valid         (pkt_valid),
    .pkt_take          (pkt_take),
    .pkt_bin           (pkt_bin),
    .pkt_frame         (pkt_frame),
    .pkt_iterations_m1 (pkt_iterations_m1),
    .pkt_loading       (pkt_loading),
    .cov_start         (cov_start),
    .cov_done          (cov_done),
    .fetch_start       (fetch_start),
    .fifo_ready        (fifo_ready),
    .store             (store),
    .store_word        (store_word),
    .tx_busy           (tx_busy),
    .tx_load           (load),
    .tx_exponent       (load_exponent),
    .tx_flags          (load_flags),
    .bin               (load_bin),
    .frame             (load_frame),
    .loading           (loading),
    .sqrt_start        (sqrt_start),
    .sqrt_operand      (sqrt_operand),
    .sqrt_chain        (sqrt_chain),
    .recip_start       (recip_start),
    .recip_operand     (recip_operand),
    .recip_sqrt_busy   (recip_sqrt_busy),
    .recip_dm          (recip_dm),
    .recip_n           (recip_n),
    .capture           (capture),
    .capture_type      (capture_type),
    .accumulator_re    (accumulator_re),
    .group_bits        (group_bits),
    .group_nonzero     (group_nonzero),
    .pending_write     (pending_write),
    .pending_bank      (pending_bank),
    .pending_address   (pending_address),
    .op_mac            (op_mac),
    .op_scale          (op_scale),
    .op_copy           (op_copy),
    .op_pop            (op_pop),
    .op_a_src          (op_a_src),
    .op_l_address      (op_l_address),
    .op_yc_address     (op_yc_address),
    .op_v_address      (op_v_address),
    .op_conj_a         (op_conj_a),
    .op_b_src          (op_b_src),
    .op_conj_b         (op_conj_b),
    .op_scalar         (op_scalar),
    .op_amount         (op_amount),
    .op_first          (op_first),
    .op_last           (op_last),
    .op_subtract       (op_subtract),
    .op_member         (op_member),
    .op_group_first    (op_group_first),
    .op_capture        (op_capture),
    .op_readout_group  (op_readout_group),
    .op_readout_shift  (op_readout_shift),
    .op_write_bank     (op_write_bank),
    .op_write_address  (op_write_address)
  );

  operand_fetch u_operand_fetch (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .start             (fetch_start),
    .bin               (load_bin),
    .cov_busy          (cov_busy),
    .noise_norm_shift  (noise_norm_shift),
    .noise_zero        (noise_zero),
    .speech_norm_shift (speech_norm_shift),
    .speech_zero       (speech_zero),
    .eng_cov_enable    (eng_cov_enable),
    .eng_cov_select    (eng_cov_select),
    .eng_cov_address   (eng_cov_address),
    .eng_cov_read_data (eng_cov_read_data),
    .eng_w_enable      (eng_w_enable),
    .eng_w_write       (eng_w_write),
    .eng_w_address     (eng_w_address),
    .eng_w_write_data  (eng_w_write_data),
    .eng_w_read_data   (eng_w_read_data),
    .store             (store),
    .store_word        (store_word),
    .v_words           (v_words),
    .head              (fifo_head),
    .ready_next        (fifo_ready),
    .pop               (op_pop)
  );

  scratch u_scratch (
    .clk           (clk),
    .scan_en       (scan_en),
    .l_address     (op_l_address),
    .l_data        (l_data),
    .yc_address    (op_yc_address),
    .yc_data       (yc_data),
    .v_address     (op_v_address),
    .v_data        (v_data),
    .v_words       (v_words),
    .write_enable  (write_enable),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data),
    .copy_enable   (copy_enable),
    .copy_address  (copy_address),
    .copy_data     (copy_data)
  );

  mac_lane u_mac_lane (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .op_mac           (op_mac),
    .op_scale         (op_scale),
    .op_copy          (op_copy),
    .op_a_src         (op_a_src),
    .op_conj_a        (op_conj_a),
    .op_b_src         (op_b_src),
    .op_conj_b        (op_conj_b),
    .op_scalar        (op_scalar),
    .op_amount        (op_amount),
    .op_first         (op_first),
    .op_last          (op_last),
    .op_subtract      (op_subtract),
    .op_member        (op_member),
    .op_group_first   (op_group_first),
    .op_capture       (op_capture),
    .op_readout_group (op_readout_group),
    .op_readout_shift (op_readout_shift),
    .op_write_bank    (op_write_bank),
    .op_write_address (op_write_address),
    .l_data           (l_data),
    .yc_data          (yc_data),
    .v_data           (v_data),
    .fifo_data        (fifo_head),
    .root             (root),
    .loading          (loading),
    .copy_enable      (copy_enable),
    .copy_address     (copy_address),
    .copy_data        (copy_data),
    .write_enable     (write_enable),
    .write_bank       (write_bank),
    .write_address    (write_address),
    .write_data       (write_data),
    .pending_write    (pending_write),
    .pending_bank     (pending_bank),
    .pending_address  (pending_address),
    .capture          (capture),
    .capture_type     (capture_type),
    .accumulator_re   (accumulator_re),
    .group_bits       (group_bits),
    .group_nonzero    (group_nonzero)
  );

  recip_sqrt u_recip_sqrt (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .sqrt_start    (sqrt_start),
    .sqrt_operand  (sqrt_operand),
    .sqrt_chain    (sqrt_chain),
    .recip_start   (recip_start),
    .recip_operand (recip_operand),
    .root          (root),
    .dm            (recip_dm),
    .n             (recip_n),
    .busy          (recip_sqrt_busy)
  );

  assign load_weights = v_words;

endmodule
