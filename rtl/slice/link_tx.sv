module link_tx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic         wgt_valid,
  output logic         wgt_first,
  output logic [7:0]   wgt_data,
  input  logic         wgt_credit,
  input  logic         load,
  input  logic [5:0]   load_bin,
  input  logic [1:0]   load_frame,
  input  logic [7:0]   load_exponent,
  input  logic [7:0]   load_flags,
  input  logic [255:0] load_weights,
  output logic         busy
);

  localparam int Beats = 35;
  localparam int Groups = 5;
  localparam int GroupBits = Beats * 8 / Groups;

  logic               credit_in;
  logic [1:0]         credits;
  logic               held;
  logic               sending;
  logic               send_start;
  logic               send_end;
  logic [5:0]         beat_count;
  logic [Beats*8-1:0] packet;
  logic [Beats*8-1:0] packet_next;
  logic [Groups-1:0]  packet_clk;

  // credit port register and counter
  assign send_start = held && !sending && credits != 2'd0;
  assign send_end = sending && beat_count == 6'(Beats - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits <= 2'd0;
    end else begin
      credit_in <= wgt_credit;
      credits <= credits + {1'b0, credit_in} - {1'b0, send_start};
    end
  end

  // packet state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      sending <= 1'b0;
      beat_count <= 6'd0;
    end else begin
      if (load) begin
        held <= 1'b1;
      end else if (send_end) begin
        held <= 1'b0;
      end
      if (send_start) begin
        sending <= 1'b1;
      end else if (send_end) begin
        sending <= 1'b0;
      end
      if (sending) begin
        beat_count <= beat_count + 6'd1;
      end else begin
        beat_count <= 6'd0;
      end
    end
  end

  assign busy = held;

  // packet shift register, beat 0 in the low byte, with a clock gate for each group of seven beats so
  // that each group's branch of the clock tree stays short
  assign packet_next = load ? {load_weights, load_flags, load_exponent, load_frame, load_bin} :
                              {8'd0, packet[Beats*8-1:8]};

  for (genvar group = 0; group < Groups; group++) begin : g_packet
    clock_gate u_gate (
      .clk         (clk),
      .enable      (load || sending),
      .test_enable (scan_en),
      .gated_clk   (packet_clk[group])
    );

    always_ff @(posedge packet_clk[group]) begin
      packet[group * GroupBits +: GroupBits] <= packet_next[group * GroupBits +: GroupBits];
    end
  end

  // link output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wgt_valid <= 1'b0;
      wgt_first <= 1'b0;
      wgt_data <= 8'd0;
    end else begin
      wgt_valid <= sending;
      wgt_first <= sending && beat_count == 6'd0;
      wgt_data <= sending ? packet[7:0] : 8'd0;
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

  no_load_while_busy: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(load && held));
  credits_in_range: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(credit_in && credits == 2'd3));

`endif
endmodule
