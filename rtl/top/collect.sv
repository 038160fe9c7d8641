module collect (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [3:0]  wgt_valid,
  input  logic [3:0]  wgt_first,
  input  logic [31:0] wgt_data,
  output logic [3:0]  wgt_credit,
  input  logic [3:0]  release_buffer,
  output logic [3:0]  full,
  input  logic [1:0]  select_slice,
  input  logic [2:0]  select_mic,
  output logic [31:0] weight,
  output logic [7:0]  exponent,
  output logic [2:0]  flags_event
);

  // the first weight credits go out two cycles after reset, once every slice has left its own
  // reset stage
  logic [1:0] reset_age;
  logic       credit_start;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reset_age <= '0;
    end else if (reset_age != 2'd3) begin
      reset_age <= reset_age + 2'd1;
    end
  end

  assign credit_start = reset_age == 2'd2;

  // receivers
  logic [271:0] contents [4];
  logic [2:0]   flags [4];

  for (genvar s = 0; s < 4; s++) begin : g_slice
    weight_rx u_rx (
      .clk            (clk),
      .core_rst_n     (core_rst_n),
      .scan_en        (scan_en),
      .wgt_valid      (wgt_valid[s]),
      .wgt_first      (wgt_first[s]),
      .wgt_data       (wgt_data[8*s +: 8]),
      .wgt_credit     (wgt_credit[s]),
      .credit_start   (credit_start),
      .release_buffer (release_buffer[s]),
      .full           (full[s]),
      .contents       (contents[s]),
      .flags_event    (flags[s])
    );
  end

  assign flags_event = flags[0] | flags[1] | flags[2] | flags[3];

  // weight mantissa i sits after the exponent and flag bytes
  logic [271:0] selected;

  assign selected = contents[select_slice];
  assign weight = selected[16 + 32*select_mic +: 32];
  assign exponent = selected[7:0];

endmodule
