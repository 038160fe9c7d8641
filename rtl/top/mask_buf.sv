module mask_buf (
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       scan_en,
  input  logic       write_valid,
  input  logic [7:0] write_bin,
  input  logic       write_lane,
  input  logic [7:0] write_data,
  input  logic       read_request,
  input  logic [7:0] read_bin,
  input  logic       read_lane,
  output logic       read_grant,
  output logic [7:0] read_data,
  output logic       read_data_valid
);

  // mask writes before dispatch reads
  assign read_grant = read_request && !write_valid;

  logic        access_valid;
  logic        access_write;
  logic [1:0]  access_lanes;
  logic [7:0]  access_bin;
  logic [7:0]  access_data;
  logic        access_read;
  logic        access_lane;
  logic        output_read;
  logic        output_lane;
  logic        read_lane_q;
  logic        access_clk;
  logic        read_clk;
  logic [15:0] memory_data;
  logic [15:0] read_word;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_read <= 1'b0;
      output_read <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      access_valid <= write_valid || read_grant;
      access_write <= write_valid;
      access_read <= read_grant;
      output_read <= access_read;
      read_data_valid <= output_read;
    end
  end

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (write_valid || read_request),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_bin <= write_valid ? write_bin : read_bin;
    access_lane <= write_valid ? write_lane : read_lane;
    access_lanes <= {write_lane, !write_lane};
    access_data <= write_data;
  end

  always_ff @(posedge clk) begin
    output_lane <= access_lane;
  end

  sram_256x16 u_sram (
    .clk         (clk),
    .enable      (access_valid),
    .write       (access_write),
    .byte_enable (access_lanes),
    .address     (access_bin),
    .write_data  ({access_data, access_data}),
    .read_data   (memory_data)
  );

  // read data registered at once
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (output_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= memory_data;
    read_lane_q <= output_lane;
  end

  assign read_data = read_lane_q ? read_word[15:8] : read_word[7:0];

endmodule
