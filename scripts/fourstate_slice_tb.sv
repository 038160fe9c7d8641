`timescale 1ns/1ps

module fourstate_slice_tb;

  parameter int CYCLES = 400;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;
  logic       bin_valid = 1'b0;
  logic       bin_first = 1'b0;
  logic [7:0] bin_data = '0;
  logic       bin_credit;
  logic       wgt_valid;
  logic       wgt_first;
  logic [7:0] wgt_data;
  logic       wgt_credit = 1'b0;

  bf_slice dut (.*);

  always #5.714 clk = ~clk;

  logic [2:0] controls;

  assign controls = {bin_credit, wgt_valid, wgt_first};

  int checks = 0;
  int failures = 0;
  logic checking = 1'b0;

  always @(negedge clk) begin
    if (checking) begin
      checks++;
      if ($isunknown(controls)) begin
        failures++;
        if (failures <= 20) begin
          $display("FAIL at %0.3f ns: bin_credit wgt_valid wgt_first = %b", $realtime, controls);
        end
      end
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    repeat (CYCLES) @(posedge clk);
    $display("fourstate: bf_slice, %0d cycles, %0d samples, %0d failures", CYCLES, checks, failures);
    $finish;
  end

endmodule
