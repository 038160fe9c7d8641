module sram_ports (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // covariance update and initialization
  input  logic        cov_busy,
  input  logic        init_done,
  input  logic        upd_enable,
  input  logic        upd_write,
  input  logic [10:0] upd_address,
  input  logic [63:0] upd_noise_write_data,
  input  logic [63:0] upd_speech_write_data,
  output logic [63:0] noise_read_data,
  output logic [63:0] speech_read_data,
  input  logic        init_w_enable,
  input  logic        init_w_write,
  input  logic [7:0]  init_w_address,
  input  logic [63:0] init_w_write_data,

  // engine
  input  logic        eng_cov_enable,
  input  logic        eng_cov_select,
  input  logic [10:0] eng_cov_address,
  output logic [63:0] eng_cov_read_data,
  input  logic        eng_w_enable,
  input  logic        eng_w_write,
  input  logic [7:0]  eng_w_address,
  input  logic [63:0] eng_w_write_data,
  output logic [63:0] eng_w_read_data
);

  logic        cov_owned;
  logic        noise_enable;
  logic        speech_enable;
  logic        cov_write;
  logic [10:0] cov_address;
  logic [63:0] noise_dout;
  logic [63:0] speech_dout;
  logic        weights_enable;
  logic        weights_write;
  logic [7:0]  weights_address;
  logic [63:0] weights_write_data;
  logic [63:0] weights_dout;

  logic        noise_read;
  logic        speech_read;
  logic        weights_read;
  logic        select_delayed;
  logic        select_returned;
  logic        noise_clk;
  logic        speech_clk;
  logic        weights_clk;

  // request muxes
  assign cov_owned = cov_busy || !init_done;
  assign noise_enable = cov_owned ? upd_enable : (eng_cov_enable && !eng_cov_select);
  assign speech_enable = cov_owned ? upd_enable : (eng_cov_enable && eng_cov_select);
  assign cov_write = cov_owned && upd_write;
  assign cov_address = cov_owned ? upd_address : eng_cov_address;

  assign weights_enable = init_done ? eng_w_enable : init_w_enable;
  assign weights_write = init_done ? eng_w_write : init_w_write;
  assign weights_address = init_done ? eng_w_address : init_w_address;
  assign weights_write_data = init_done ? eng_w_write_data : init_w_write_data;

  // memories
  sram_2048x64 u_cov_noise (
    .clk        (clk),
    .enable     (noise_enable),
    .write      (cov_write),
    .address    (cov_address),
    .write_data (upd_noise_write_data),
    .read_data  (noise_dout)
  );

  sram_2048x64 u_cov_speech (
    .clk        (clk),
    .enable     (speech_enable),
    .write      (cov_write),
    .address    (cov_address),
    .write_data (upd_speech_write_data),
    .read_data  (speech_dout)
  );

  sram_256x64 u_weights (
    .clk        (clk),
    .enable     (weights_enable),
    .write      (weights_write),
    .address    (weights_address),
    .write_data (weights_write_data),
    .read_data  (weights_dout)
  );

  // reads in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_read <= 1'b0;
      speech_read <= 1'b0;
      weights_read <= 1'b0;
      select_delayed <= 1'b0;
      select_returned <= 1'b0;
    end else begin
      noise_read <= noise_enable && !cov_write;
      speech_read <= speech_enable && !cov_write;
      weights_read <= weights_enable && !weights_write;
      select_delayed <= eng_cov_select;
      select_returned <= select_delayed;
    end
  end

  // read data registers, loaded straight from the macro outputs
  clock_gate u_noise_gate (
    .clk         (clk),
    .enable      (noise_read),
    .test_enable (scan_en),
    .gated_clk   (noise_clk)
  );

  clock_gate u_speech_gate (
    .clk         (clk),
    .enable      (speech_read),
    .test_enable (scan_en),
    .gated_clk   (speech_clk)
  );

  clock_gate u_weights_gate (
    .clk         (clk),
    .enable      (weights_read),
    .test_enable (scan_en),
    .gated_clk   (weights_clk)
  );

  always_ff @(posedge noise_clk) begin
    noise_read_data <= noise_dout;
  end

  always_ff @(posedge speech_clk) begin
    speech_read_data <= speech_dout;
  end

  always_ff @(posedge weights_clk) begin
    eng_w_read_data <= weights_dout;
  end

  assign eng_cov_read_data = select_returned ? speech_read_data : noise_read_data;

endmodule
