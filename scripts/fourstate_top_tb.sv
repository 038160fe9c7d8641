`timescale 1ns/1ps

module fourstate_top_tb;

  parameter int CYCLES = 400;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic [63:0] stft_data = '0;
  logic        stft_valid = 1'b0;
  logic        stft_first = 1'b0;
  logic [1:0]  stft_frame = '0;
  logic        stft_ready;
  logic [31:0] beam_data;
  logic        beam_valid;
  logic        beam_first;
  logic        beam_ready = 1'b0;
  logic [7:0]  mask_data = '0;
  logic        mask_valid = 1'b0;
  logic        mask_first = 1'b0;
  logic [1:0]  mask_frame = '0;
  logic        mask_ready;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [3:0]  pstrb = '0;
  logic [2:0]  pprot = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [20:0] scan_in = '0;
  logic [20:0] scan_out;

  figeac_bf dut (.*);

  always #5.714 clk = ~clk;
  always #20.0 pclk = ~pclk;

  // control outputs by clock, and the links of every slice
  logic [3:0] core_controls;
  logic [1:0] apb_controls;
  logic [5:0] slice_controls [4];

  assign core_controls = {stft_ready, beam_valid, beam_first, mask_ready};
  assign apb_controls = {pready, pslverr};
  assign slice_controls[0] = {dut.u_slice0.bin_valid, dut.u_slice0.bin_first, dut.u_slice0.bin_credit,
                              dut.u_slice0.wgt_valid, dut.u_slice0.wgt_first, dut.u_slice0.wgt_credit};
  assign slice_controls[1] = {dut.u_slice1.bin_valid, dut.u_slice1.bin_first, dut.u_slice1.bin_credit,
                              dut.u_slice1.wgt_valid, dut.u_slice1.wgt_first, dut.u_slice1.wgt_credit};
  assign slice_controls[2] = {dut.u_slice2.bin_valid, dut.u_slice2.bin_first, dut.u_slice2.bin_credit,
                              dut.u_slice2.wgt_valid, dut.u_slice2.wgt_first, dut.u_slice2.wgt_credit};
  assign slice_controls[3] = {dut.u_slice3.bin_valid, dut.u_slice3.bin_first, dut.u_slice3.bin_credit,
                              dut.u_slice3.wgt_valid, dut.u_slice3.wgt_first, dut.u_slice3.wgt_credit};

  int checks = 0;
  int failures = 0;

  task automatic check(input string names, input logic [5:0] values, input int width);
    string bits;
    checks++;
    if ($isunknown(values)) begin
      failures++;
      bits = $sformatf("%b", values);
      if (failures <= 20) begin
        $display("FAIL at %0.3f ns: %s = %s", $realtime, names, bits.substr(6 - width, 5));
      end
    end
  endtask

  // each clock's outputs from the release of its own reset on
  always @(negedge clk) begin
    if (rst_n) begin
      check("stft_ready beam_valid beam_first mask_ready", {2'b00, core_controls}, 4);
      for (int s = 0; s < 4; s++) begin
        check($sformatf("u_slice%0d bin_valid bin_first bin_credit wgt_valid wgt_first wgt_credit", s),
              slice_controls[s], 6);
      end
    end
  end

  always @(negedge pclk) begin
    if (presetn) begin
      check("pready pslverr", {4'b0000, apb_controls}, 2);
    end
  end

  // both resets for 4 cycles of their own clock, released between edges
  initial begin
    fork
      begin
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
      end
    join
    repeat (CYCLES) @(posedge clk);
    $display("fourstate: figeac_bf, %0d cycles, %0d samples, %0d failures", CYCLES, checks, failures);
    $finish;
  end

endmodule
