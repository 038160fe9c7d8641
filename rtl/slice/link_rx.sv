module link_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         bin_valid,
  input  logic         bin_first,
  input  logic [7:0]   bin_data,
  output logic         bin_credit,
  input  logic         init_done,
  output logic         pkt_valid,
  input  logic         pkt_take,
  output logic [5:0]   pkt_bin,
  output logic [1:0]   pkt_frame,
  output logic [7:0]   pkt_mask,
  output logic [3:0]   pkt_speech_shift,
  output logic [3:0]   pkt_noise_shift,
  output logic [3:0]   pkt_iterations_m1,
  output logic [3:0]   pkt_loading,
  output logic [255:0] pkt_vector,
  output logic [31:0]  pkt_power_max
);

  localparam int Beats = 36;

  logic               beat_valid;
  logic               beat_first;
  logic [7:0]         beat_data;
  logic [5:0]         beat_count;
  logic [5:0]         beat_index;
  logic [Beats*8-1:0] packet;
  logic               packet_clk;

  logic               half_valid;
  logic               half_quadrature;
  logic               half_last;
  logic               low_step;
  logic               high_step;
  logic               step_quadrature;
  logic               step_last;
  logic               sum_valid;
  logic               sum_high;
  logic               sum_restart;
  logic               sum_quadrature;
  logic               sum_last;
  logic               power_valid;
  logic               power_last;
  logic               power_clk;
  logic               power_enable;
  logic signed [15:0] operand;
  logic signed [8:0]  operand_byte;
  logic signed [24:0] partial;
  logic [31:0]        power;
  logic [31:0]        power_max_next;
  logic               max_clk;
  logic               max_enable;
  logic               init_seen;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_data <= 8'd0;
    end else begin
      beat_valid <= bin_valid;
      beat_first <= bin_first;
      beat_data <= bin_data;
    end
  end

  // beat count, bin_first restarts the packet
  assign beat_index = beat_first ? 6'd0 : beat_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= 6'd0;
    end else if (beat_valid) begin
      beat_count <= beat_index + 6'd1;
    end
  end

  // packet shift register, byte b ends at bits [8b+7:8b]
  clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    packet <= {beat_data, packet[Beats*8-1:8]};
  end

  assign pkt_bin = packet[5:0];
  assign pkt_frame = packet[7:6];
  assign pkt_mask = packet[15:8];
  assign pkt_speech_shift = packet[19:16];
  assign pkt_noise_shift = packet[23:20];
  assign pkt_iterations_m1 = packet[27:24];
  assign pkt_loading = packet[31:28];
  assign pkt_vector = packet[Beats*8-1:32];

  // after every odd data beat the top 16 bits hold a complete I or Q, and I^2 + Q^2 is summed
  // from four 16x8 products, low byte first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
      half_quadrature <= 1'b0;
      half_last <= 1'b0;
      low_step <= 1'b0;
      high_step <= 1'b0;
      step_quadrature <= 1'b0;
      step_last <= 1'b0;
      sum_valid <= 1'b0;
      sum_high <= 1'b0;
      sum_restart <= 1'b0;
      sum_quadrature <= 1'b0;
      sum_last <= 1'b0;
      power_valid <= 1'b0;
      power_last <= 1'b0;
    end else begin
      half_valid <= beat_valid && beat_index >= 6'd4 && beat_index[0];
      half_quadrature <= beat_index[1];
      half_last <= beat_index == 6'(Beats - 1);
      low_step <= half_valid;
      high_step <= low_step;
      if (half_valid) begin
        step_quadrature <= half_quadrature;
        step_last <= half_last;
      end
      sum_valid <= low_step || high_step;
      sum_high <= high_step;
      sum_restart <= low_step && !step_quadrature;
      sum_quadrature <= step_quadrature;
      sum_last <= step_last;
      power_valid <= sum_valid && sum_high && sum_quadrature;
      power_last <= sum_last;
    end
  end

  assign power_enable = half_valid || low_step || high_step || sum_valid;
  assign operand_byte = high_step ? $signed(operand[15:8]) : $signed({1'b0, operand[7:0]});

  clock_gate u_power_gate (
    .clk         (clk),
    .enable      (power_enable),
    .test_enable (scan_en),
    .gated_clk   (power_clk)
  );

  always_ff @(posedge power_clk) begin
    if (half_valid) begin
      operand <= packet[Beats*8-1 -: 16];
    end
    partial <= operand * operand_byte;
    if (sum_valid) begin
      power <= (sum_restart ? 32'd0 : power) + (sum_high ? 32'(partial) << 8 : 32'(partial));
    end
  end

  // running maximum, cleared by the first beat
  assign max_enable = power_valid || (beat_valid && beat_first);

  clock_gate u_max_gate (
    .clk         (clk),
    .enable      (max_enable),
    .test_enable (scan_en),
    .gated_clk   (max_clk)
  );

  assign power_max_next = (beat_valid && beat_first) ? 32'd0 : (power > pkt_power_max ? power : pkt_power_max);

  always_ff @(posedge max_clk) begin
    pkt_power_max <= power_max_next;
  end

  // packet held from the last power step to pkt_take
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_valid <= 1'b0;
    end else if (power_valid && power_last) begin
      pkt_valid <= 1'b1;
    end else if (pkt_take) begin
      pkt_valid <= 1'b0;
    end
  end

  // first credit when initialization ends, then one for every packet taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_seen <= 1'b0;
      bin_credit <= 1'b0;
    end else begin
      init_seen <= init_done;
      bin_credit <= (init_done && !init_seen) || pkt_take;
    end
  end

`ifndef SYNTHESIS
  // Simulation only: the assertions below hold from the first reset on. Before it the
  // registers start from any value (all ones or random in gate-level runs) and the
  // reset input may still be high, so the checks wait until rst_n has been low once.
  logic reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge clk or negedge rst_n)
    if (!rst_n) reset_seen <= 1'b1;
    else reset_seen <= reset_seen;

  no_beat_while_held: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(beat_valid && pkt_valid));
  no_take_while_empty: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(pkt_take && !pkt_valid));

`endif
endmodule
