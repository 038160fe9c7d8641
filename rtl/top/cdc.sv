module cdc (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        scan_en,
  input  logic [19:0] config_apb,
  output logic [19:0] config_core,
  output logic        config_landed,
  input  logic [6:0]  status_core,
  input  logic        frame_taken,
  output logic [6:0]  status_apb,
  output logic        frames_load,
  output logic [15:0] frames_apb
);

  // configuration, pclk side
  // Both acknowledges cross active low, so that a reset of the sending side alone shows its synchronizer the
  // acknowledge high: the holding register then keeps its value through the reset and loads again only after the
  // acknowledge is seen low, once the receiving side has let go of a transfer that the reset cut.
  logic        config_request;
  logic        config_ack_n;
  logic        config_ack_seen_n;
  logic        config_load;
  logic        config_hold_clk;
  logic [19:0] config_hold;

  sync_2ff u_config_ack_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (config_ack_n),
    .q     (config_ack_seen_n)
  );

  assign config_load = !config_request && config_ack_seen_n;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      config_request <= 1'b0;
    end else begin
      config_request <= config_ack_seen_n;
    end
  end

  clock_gate u_config_hold_gate (
    .clk         (pclk),
    .enable      (config_load),
    .test_enable (scan_en),
    .gated_clk   (config_hold_clk)
  );

  always_ff @(posedge config_hold_clk) begin
    config_hold <= config_apb;
  end

  // configuration, clk side
  // the acknowledge leaves reset at 1, so after rst_n a copy is taken only from a request that
  // rises afterwards and CONFIG writes made during the reset are not lost to a stale holding value
  logic config_request_seen;
  logic config_capture;
  logic config_core_clk;

  sync_2ff u_config_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (config_request),
    .q     (config_request_seen)
  );

  assign config_capture = config_request_seen && config_ack_n;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      config_ack_n <= 1'b0;
      config_landed <= 1'b0;
    end else begin
      config_ack_n <= !config_request_seen;
      if (config_capture) begin
        config_landed <= 1'b1;
      end
    end
  end

  clock_gate u_config_core_gate (
    .clk         (clk),
    .enable      (config_capture),
    .test_enable (scan_en),
    .gated_clk   (config_core_clk)
  );

  always_ff @(posedge config_core_clk) begin
    config_core <= config_hold;
  end

  // status and frame count, clk side
  logic        status_request;
  logic        status_ack_n;
  logic        status_ack_seen_n;
  logic        status_load;
  logic        status_hold_clk;
  logic [6:0]  status_pending;
  logic [6:0]  status_hold;
  logic [15:0] frames_count;
  logic [15:0] frames_hold;

  sync_2ff u_status_ack_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (status_ack_n),
    .q     (status_ack_seen_n)
  );

  assign status_load = !status_request && status_ack_seen_n;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_request <= 1'b0;
      status_pending <= '0;
      frames_count <= '0;
    end else begin
      status_request <= status_ack_seen_n;
      if (status_load) begin
        status_pending <= '0;
      end else begin
        status_pending <= status_pending | status_core;
      end
      if (frame_taken) begin
        frames_count <= frames_count + 16'd1;
      end
    end
  end

  clock_gate u_status_hold_gate (
    .clk         (clk),
    .enable      (status_load),
    .test_enable (scan_en),
    .gated_clk   (status_hold_clk)
  );

  always_ff @(posedge status_hold_clk) begin
    status_hold <= status_pending | status_core;
    frames_hold <= frames_count;
  end

  // status and frame count, pclk side
  logic status_request_seen;
  logic status_arrive;

  sync_2ff u_status_request_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (status_request),
    .q     (status_request_seen)
  );

  assign status_arrive = status_request_seen && status_ack_n;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      status_ack_n <= 1'b1;
    end else begin
      status_ack_n <= !status_request_seen;
    end
  end

  assign status_apb = status_arrive ? status_hold : 7'd0;
  assign frames_load = status_arrive;
  assign frames_apb = frames_hold;

`ifndef SYNTHESIS
  // Simulation only: a holding register must not load while the receiving side's synchronized request is 1, also
  // when the sending side alone is reset in the middle of a transfer. The checks wait until both resets have been
  // low once, since the flops start from any value in gate-level runs.
  logic core_reset_seen;
  logic apb_reset_seen;
  initial core_reset_seen = 1'b0;
  initial apb_reset_seen = 1'b0;
  always @(posedge clk or negedge core_rst_n)
    if (!core_rst_n) core_reset_seen <= 1'b1;
    else core_reset_seen <= core_reset_seen;
  always @(posedge pclk or negedge apb_rst_n)
    if (!apb_rst_n) apb_reset_seen <= 1'b1;
    else apb_reset_seen <= apb_reset_seen;
  wire checking = core_reset_seen && apb_reset_seen;

  status_hold_still: assert property (@(posedge clk) disable iff (!checking) !(status_load && status_request_seen));
  config_hold_still: assert property (@(posedge pclk) disable iff (!checking) !(config_load && config_request_seen));
`endif

endmodule
