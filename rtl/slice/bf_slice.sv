module bf_slice #(
  parameter int MAC_LANES = 1
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,
  input  logic       bin_valid,
  input  logic       bin_first,
  input  logic [7:0] bin_data,
  output logic       bin_credit,
  output logic       wgt_valid,
  output logic       wgt_first,
  output logic [7:0] wgt_data,
  input  logic       wgt_credit
);

  // chains are stitched at scan insertion
  assign scan_out = 4'd0;

  logic         init_done;
  logic         pkt_valid;
  logic         pkt_take;
  logic [5:0]   pkt_bin;
  logic [1:0]   pkt_frame;
  logic [7:0]   pkt_mask;
  logic [3:0]   pkt_speech_shift;
  logic [3:0]   pkt_noise_shift;
  logic [3:0]   pkt_iterations_m1;
  logic [3:0]   pkt_loading;
  logic [255:0] pkt_vector;
  logic [31:0]  pkt_power_max;

  logic         load;
  logic [5:0]   load_bin;
  logic [1:0]   load_frame;
  logic [7:0]   load_exponent;
  logic [7:0]   load_flags;
  logic [255:0] load_weights;
  logic         tx_busy;

  logic         cov_start;
  logic         cov_done;
  logic         cov_busy;
  logic [6:0]   noise_norm_shift;
  logic         noise_zero;
  logic [6:0]   speech_norm_shift;
  logic         speech_zero;
  logic         upd_enable;
  logic         upd_write;
  logic [10:0]  upd_address;
  logic [63:0]  upd_noise_write_data;
  logic [63:0]  upd_speech_write_data;
  logic [63:0]  noise_read_data;
  logic [63:0]  speech_read_data;
  logic         init_w_enable;
  logic         init_w_write;
  logic [7:0]   init_w_address;
  logic [63:0]  init_w_write_data;

  logic         eng_cov_enable;
  logic         eng_cov_select;
  logic [10:0]  eng_cov_address;
  logic [63:0]  eng_cov_read_data;
  logic         eng_w_enable;
  logic         eng_w_write;
  logic [7:0]   eng_w_address;
  logic [63:0]  eng_w_write_data;
  logic [63:0]  eng_w_read_data;

  link_rx u_link_rx (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .bin_valid         (bin_valid),
    .bin_first         (bin_first),
    .bin_data          (bin_data),
    .bin_credit        (bin_credit),
    .init_done         (init_done),
    .pkt_valid         (pkt_valid),
    .pkt_take          (pkt_take),
    .pkt_bin           (pkt_bin),
    .pkt_frame         (pkt_frame),
    .pkt_mask          (pkt_mask),
    .pkt_speech_shift  (pkt_speech_shift),
    .pkt_noise_shift   (pkt_noise_shift),
    .pkt_iterations_m1 (pkt_iterations_m1),
    .pkt_loading       (pkt_loading),
    .pkt_vector        (pkt_vector),
    .pkt_power_max     (pkt_power_max)
  );

  cov_update u_cov_update (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .start                 (cov_start),
    .bin                   (pkt_bin),
    .mask                  (pkt_mask),
    .speech_shift          (pkt_speech_shift),
    .noise_shift           (pkt_noise_shift),
    .vector                (pkt_vector),
    .power_max             (pkt_power_max),
    .done                  (cov_done),
    .busy                  (cov_busy),
    .noise_norm_shift      (noise_norm_shift),
    .noise_zero            (noise_zero),
    .speech_norm_shift     (speech_norm_shift),
    .speech_zero           (speech_zero),
    .init_done             (init_done),
    .upd_enable            (upd_enable),
    .upd_write             (upd_write),
    .upd_address           (upd_address),
    .upd_noise_write_data  (upd_noise_write_data),
    .upd_speech_write_data (upd_speech_write_data),
    .noise_read_data       (noise_read_data),
    .speech_read_data      (speech_read_data),
    .init_w_enable         (init_w_enable),
    .init_w_write          (init_w_write),
    .init_w_address        (init_w_address),
    .init_w_write_data     (init_w_write_data)
  );

  sram_ports u_sram_ports (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .cov_busy              (cov_busy),
    .init_done             (init_done),
    .upd_enable            (upd_enable),
    .upd_write             (upd_write),
    .upd_address           (upd_address),
    .upd_noise_write_data  (upd_noise_write_data),
    .upd_speech_write_data (upd_speech_write_data),
    .noise_read_data       (noise_read_data),
    .speech_read_data      (speech_read_data),
    .init_w_enable         (init_w_enable),
    .init_w_write          (init_w_write),
    .init_w_address        (init_w_address),
    .init_w_write_data     (init_w_write_data),
    .eng_cov_enable        (eng_cov_enable),
    .eng_cov_select        (eng_cov_select),
    .eng_cov_address       (eng_cov_address),
    .eng_cov_read_data     (eng_cov_read_data),
    .eng_w_enable          (eng_w_enable),
    .eng_w_write           (eng_w_write),
    .eng_w_address         (eng_w_address),
    .eng_w_write_data      (eng_w_write_data),
    .eng_w_read_data       (eng_w_read_data)
  );

  engine #(
    .MAC_LANES (MAC_LANES)
  ) u_engine (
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
    .tx_busy           (tx_busy),
    .load              (load),
    .load_bin          (load_bin),
    .load_frame        (load_frame),
    .load_exponent     (load_exponent),
    .load_flags        (load_flags),
    .load_weights      (load_weights)
  );

  link_tx u_link_tx (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .wgt_valid     (wgt_valid),
    .wgt_first     (wgt_first),
    .wgt_data      (wgt_data),
    .wgt_credit    (wgt_credit),
    .load          (load),
    .load_bin      (load_bin),
    .load_frame    (load_frame),
    .load_exponent (load_exponent),
    .load_flags    (load_flags),
    .load_weights  (load_weights),
    .busy          (tx_busy)
  );

endmodule
