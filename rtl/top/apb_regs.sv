module apb_regs (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        scan_en,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic [19:0] config_value,
  input  logic [6:0]  status_arrive,
  input  logic        frames_load,
  input  logic [15:0] frames_value
);

  localparam logic [31:0] IDENTIFIER = 32'h4642_0001;
  localparam logic [19:0] CONFIG_RESET = 20'h0_AF64;

  logic [6:0]  status;
  logic [15:0] frames;

  // decode
  logic select_id;
  logic select_config;
  logic select_status;
  logic select_frames;
  logic address_valid;
  logic write;
  logic [31:0] read_value;
  logic [31:0] status_word;

  assign status_word = {21'd0, status[6:4], 4'd0, status[3:0]};

  assign select_id = paddr == 12'h000;
  assign select_config = paddr == 12'h004;
  assign select_status = paddr == 12'h008;
  assign select_frames = paddr == 12'h00C;
  assign address_valid = select_id || select_config || select_status || select_frames;
  assign write = psel && penable && pwrite && pready;

  always_comb begin
    case (paddr)
      12'h000: read_value = IDENTIFIER;
      12'h004: read_value = {12'd0, config_value};
      12'h008: read_value = status_word;
      12'h00C: read_value = {16'd0, frames};
      default: read_value = 32'd0;
    endcase
  end

  // registers
  logic [6:0] status_clear;
  logic       frames_clk;

  assign status_clear[3:0] = (write && select_status && pstrb[0]) ? pwdata[3:0] : 4'd0;
  assign status_clear[6:4] = (write && select_status && pstrb[1]) ? pwdata[10:8] : 3'd0;

  // CONFIG, one clock gate per byte strobe
  logic [7:0] config_low;
  logic [7:0] config_middle;
  logic [3:0] config_high;
  logic       config_low_clk;
  logic       config_middle_clk;
  logic       config_high_clk;

  assign config_value = {config_high, config_middle, config_low};

  clock_gate u_config_low_gate (
    .clk         (pclk),
    .enable      (write && select_config && pstrb[0]),
    .test_enable (scan_en),
    .gated_clk   (config_low_clk)
  );

  always_ff @(posedge config_low_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      config_low <= CONFIG_RESET[7:0];
    end else begin
      config_low <= pwdata[7:0];
    end
  end

  clock_gate u_config_middle_gate (
    .clk         (pclk),
    .enable      (write && select_config && pstrb[1]),
    .test_enable (scan_en),
    .gated_clk   (config_middle_clk)
  );

  always_ff @(posedge config_middle_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      config_middle <= CONFIG_RESET[15:8];
    end else begin
      config_middle <= pwdata[15:8];
    end
  end

  clock_gate u_config_high_gate (
    .clk         (pclk),
    .enable      (write && select_config && pstrb[2]),
    .test_enable (scan_en),
    .gated_clk   (config_high_clk)
  );

  always_ff @(posedge config_high_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      config_high <= CONFIG_RESET[19:16];
    end else begin
      config_high <= pwdata[19:16];
    end
  end

  // STATUS and FRAMES
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_arrive;
    end
  end

  clock_gate u_frames_gate (
    .clk         (pclk),
    .enable      (frames_load),
    .test_enable (scan_en),
    .gated_clk   (frames_clk)
  );

  always_ff @(posedge frames_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      frames <= '0;
    end else begin
      frames <= frames_value;
    end
  end

  // pready stays low until the first edge after the reset has left its synchronizer, which
  // gives the two cycles after presetn that the access may wait
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= 1'b1;
      pslverr <= !address_valid;
      prdata <= read_value;
    end
  end

endmodule
