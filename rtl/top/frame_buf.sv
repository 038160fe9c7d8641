module frame_buf (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [10:0] write_address,
  input  logic [63:0] write_data,
  input  logic        beam_request,
  input  logic [10:0] beam_address,
  output logic        beam_grant,
  input  logic        dispatch_request,
  input  logic [10:0] dispatch_address,
  output logic        dispatch_grant,
  output logic [63:0] read_data,
  output logic        beam_data_valid,
  output logic        dispatch_data_valid
);

  // port arbiter, STFT write first, then beam read, then dispatch read
  assign beam_grant = beam_request && !write_valid;
  assign dispatch_grant = dispatch_request && !write_valid && !beam_request;

  // the memory's inputs come straight from flops because its clock arrives early
  logic        access_valid;
  logic        access_write;
  logic [10:0] access_address;
  logic [63:0] access_data;
  logic        access_beam;
  logic        access_dispatch;
  logic        output_beam;
  logic        output_dispatch;
  logic        address_clk;
  logic        data_clk;
  logic        read_clk;
  logic [63:0] memory_data;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_beam <= 1'b0;
      access_dispatch <= 1'b0;
      output_beam <= 1'b0;
      output_dispatch <= 1'b0;
      beam_data_valid <= 1'b0;
      dispatch_data_valid <= 1'b0;
    end else begin
      access_valid <= write_valid || beam_grant || dispatch_grant;
      access_write <= write_valid;
      access_beam <= beam_grant;
      access_dispatch <= dispatch_grant;
      output_beam <= access_beam;
      output_dispatch <= access_dispatch;
      beam_data_valid <= output_beam;
      dispatch_data_valid <= output_dispatch;
    end
  end

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (write_valid || beam_request || dispatch_request),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (write_valid) begin
      access_address <= write_address;
    end else if (beam_request) begin
      access_address <= beam_address;
    end else begin
      access_address <= dispatch_address;
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    access_data <= write_data;
  end

  sram_2048x64 u_sram (
    .clk        (clk),
    .enable     (access_valid),
    .write      (access_write),
    .address    (access_address),
    .write_data (access_data),
    .read_data  (memory_data)
  );

  // read data registered at once
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (output_beam || output_dispatch),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= memory_data;
  end

endmodule
