module scratch (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [5:0]   l_address,
  output logic [31:0]  l_data,
  input  logic [5:0]   yc_address,
  output logic [31:0]  yc_data,
  input  logic [2:0]   v_address,
  output logic [31:0]  v_data,
  output logic [255:0] v_words,
  input  logic         write_enable,
  input  logic [1:0]   write_bank,
  input  logic [5:0]   write_address,
  input  logic [31:0]  write_data,
  input  logic         copy_enable,
  input  logic [2:0]   copy_address,
  input  logic [31:0]  copy_data
);

  localparam logic [1:0] BANK_L = 2'd0;
  localparam logic [1:0] BANK_YC = 2'd1;
  localparam logic [1:0] BANK_V = 2'd2;

  logic [31:0] l_word [36];
  logic [31:0] yc_word [36];
  logic [31:0] v_word [8];
  logic [31:0] l_input;
  logic [31:0] yc_input;
  logic [31:0] v_input;

  // operand isolation: a bank's data pins hold at zero unless that bank is written, because the
  // result bus changes every cycle and the registers' data pins would follow it
  assign l_input = (write_enable && (write_bank == BANK_L)) ? write_data : 32'd0;
  assign yc_input = (write_enable && (write_bank == BANK_YC)) ? write_data : 32'd0;

  // factor L, lower triangle at i(i+1)/2 + j; the diagonal is real
  for (genvar w = 0; w < 36; w++) begin : g_l
    localparam bit DIAGONAL = (w == 0) || (w == 2) || (w == 5) || (w == 9) ||
                              (w == 14) || (w == 20) || (w == 27) || (w == 35);
    logic enable;
    logic gated_clk;

    assign enable = write_enable && (write_bank == BANK_L) && (write_address == 6'(w));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    if (DIAGONAL) begin : g_real
      logic [15:0] re;

      always_ff @(posedge gated_clk) begin
        re <= l_input[15:0];
      end

      assign l_word[w] = {16'd0, re};
    end else begin : g_complex
      logic [31:0] value;

      always_ff @(posedge gated_clk) begin
        value <= l_input;
      end

      assign l_word[w] = value;
    end
  end

  // Y, then C over it
  for (genvar w = 0; w < 36; w++) begin : g_yc
    logic enable;
    logic gated_clk;
    logic [31:0] value;

    assign enable = write_enable && (write_bank == BANK_YC) && (write_address == 6'(w));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= yc_input;
    end

    assign yc_word[w] = value;
  end

  // vector; copies (stage 2) and results (stage 6) never meet
  always_comb begin
    if (copy_enable) begin
      v_input = copy_data;
    end else if (write_enable && (write_bank == BANK_V)) begin
      v_input = write_data;
    end else begin
      v_input = 32'd0;
    end
  end

  for (genvar w = 0; w < 8; w++) begin : g_v
    logic enable;
    logic gated_clk;
    logic [31:0] value;

    assign enable = (copy_enable && (copy_address == 3'(w))) ||
                    (write_enable && (write_bank == BANK_V) && (write_address[2:0] == 3'(w)));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= v_input;
    end

    assign v_word[w] = value;
    assign v_words[32 * w +: 32] = value;
  end

  // read ports
  assign l_data = l_word[l_address];
  assign yc_data = yc_word[yc_address];
  assign v_data = v_word[v_address];

endmodule
