module weight_rx (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         wgt_valid,
  input  logic         wgt_first,
  input  logic [7:0]   wgt_data,
  output logic         wgt_credit,
  input  logic         credit_start,
  input  logic         release_buffer,
  output logic         full,
  output logic [271:0] contents,
  output logic [2:0]   flags_event
);

  // link registers
  logic       beat_valid;
  logic       beat_first;
  logic [7:0] beat_data;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      wgt_credit <= 1'b0;
    end else begin
      beat_valid <= wgt_valid;
      beat_first <= wgt_first;
      wgt_credit <= credit_start || release_buffer;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= wgt_data;
  end

  // packet count
  logic [5:0] count;
  logic       last;
  logic       arrived;

  assign last = beat_valid && !beat_first && count == 6'd34;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count <= '0;
      full <= 1'b0;
      arrived <= 1'b0;
    end else begin
      if (beat_valid) begin
        count <= beat_first ? 6'd1 : count + 6'd1;
      end
      if (last) begin
        full <= 1'b1;
      end else if (release_buffer) begin
        full <= 1'b0;
      end
      arrived <= last;
    end
  end

  // packet buffer
  // header beat 0 falls off the end, which leaves the exponent in the lowest byte
  logic buffer_clk;

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    contents <= {beat_data, contents[271:8]};
  end

  assign flags_event = arrived ? contents[10:8] : 3'd0;

endmodule
