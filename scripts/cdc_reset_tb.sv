`timescale 1ns/1ps
module cdc_reset_tb;

  localparam real CLK_NS = 11.428;
  localparam real PCLK_NS = 40.0;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        core_rst_n;
  logic        apb_rst_n;
  logic [3:0]  slice_rst_n;
  logic [19:0] config_apb = '0;
  logic [19:0] config_core;
  logic        config_landed;
  logic [6:0]  status_core = '0;
  logic        frame_taken = 1'b0;
  logic [6:0]  status_apb;
  logic        frames_load;
  logic [15:0] frames_apb;
  int          cuts = 0;

  rst_ctrl u_rst_ctrl (
    .clk         (clk),
    .pclk        (pclk),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .test_mode   (1'b0),
    .core_rst_n  (core_rst_n),
    .apb_rst_n   (apb_rst_n),
    .slice_rst_n (slice_rst_n)
  );

  cdc u_cdc (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .pclk          (pclk),
    .apb_rst_n     (apb_rst_n),
    .scan_en       (1'b0),
    .config_apb    (config_apb),
    .config_core   (config_core),
    .config_landed (config_landed),
    .status_core   (status_core),
    .frame_taken   (frame_taken),
    .status_apb    (status_apb),
    .frames_load   (frames_load),
    .frames_apb    (frames_apb)
  );

  always #(CLK_NS / 2.0) clk = ~clk;
  initial begin
    #(7.3);
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // traffic that keeps both holding registers changing
  always @(posedge clk) begin
    status_core <= 7'($urandom);
    frame_taken <= $urandom_range(3) == 0;
  end
  always @(posedge pclk) config_apb <= 20'($urandom);

  // One reset of the minimum length at each offset after a request rises, rst_n after the status request and presetn
  // after the configuration request. The assertions in cdc fail where a holding register loads while the other
  // side's synchronized request is 1.
  initial begin
    string side;
    if (!$value$plusargs("side=%s", side)) begin
      side = "both";
    end
    #(10 * PCLK_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    for (int offset = 0; offset < 130 && side != "config"; offset += 2) begin
      #(2 * PCLK_NS);
      @(posedge u_cdc.status_request);
      #(real'(offset) + 0.5);
      rst_n = 1'b0;
      repeat (4) @(posedge clk);
      #1 rst_n = 1'b1;
      cuts++;
    end
    for (int offset = 0; offset < 130 && side != "status"; offset += 2) begin
      #(2 * PCLK_NS);
      @(posedge u_cdc.config_request);
      #(real'(offset) * 0.25 + 0.5);
      presetn = 1'b0;
      repeat (4) @(posedge pclk);
      #1 presetn = 1'b1;
      cuts++;
    end
    #(20 * PCLK_NS);
    if (!config_landed || core_rst_n !== 1'b1 || apb_rst_n !== 1'b1) begin
      $display("CDC FAIL: handshakes did not resume");
      $finish;
    end
    $display("cdc resets: %0d resets, each cutting a transfer", cuts);
    $display("CDC PASS");
    $finish;
  end

  initial begin
    #(2ms);
    $display("CDC FAIL: watchdog");
    $finish;
  end

endmodule
