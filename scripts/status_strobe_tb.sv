`timescale 1ns/1ps

// Byte strobes of writes to STATUS, at the ports of figeac_bf (interface specification, "APB registers":
// a 1 written to a STATUS bit clears it only where the strobe of its byte is 1). An early stft_first raises
// STFT_FRAMING (bit 0, byte 0); an all-zero frame, paired with its mask frame, raises flags of the slices'
// weight headers (bits 10:8, byte 1). Each byte's bits are written with 1 under every strobe but their own
// (the bits must stay set), then under their own strobe alone (they must clear).
module status_strobe_tb;

  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_FRAMES = 12'h00C;
  localparam real DRIVE_NS = 1.0;
  // clk cycles: the frame's beams must all be taken within this, or the run fails
  localparam int FRAME_LIMIT = 400000;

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
  logic        beam_ready = 1'b1;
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

  int failures = 0;
  int checks = 0;

  task automatic fail(input string text);
    failures++;
    $display("STROBE FAIL at %0.3f ns: %s", $realtime, text);
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [3:0] strobe, output logic [31:0] rdata);
    int waits;
    @(posedge pclk);
    #(DRIVE_NS);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = wdata;
    pstrb = write ? strobe : 4'h0;
    @(posedge pclk);
    #(DRIVE_NS);
    penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (pready) begin
        break;
      end
      waits++;
      if (waits > 64) begin
        fail("pready stuck at 0");
        $display("STROBE FAIL");
        $finish;
      end
    end
    rdata = prdata;
    if (pslverr) begin
      fail($sformatf("pslverr on an access to 0x%03h", address));
    end
    #(DRIVE_NS);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic read_status(output logic [31:0] value);
    apb_access(1'b0, ADDR_STATUS, 32'h0, 4'h0, value);
  endtask

  // writes 1 to the bits in `bits` (all in byte `lane`) under every strobe but the lane's own, then under the
  // lane's strobe alone, and checks after each write that the bits are still set, then clear
  task automatic strobe_pair(input int lane, input logic [31:0] bits, input string name);
    logic [31:0] value;
    logic [31:0] unused;
    logic [3:0] own;
    own = 4'b0001 << lane;
    read_status(value);
    checks++;
    if ((value & bits) != bits) begin
      fail($sformatf("%s: STATUS 0x%08h before the writes, 0x%08h expected set", name, value, bits));
    end
    apb_access(1'b1, ADDR_STATUS, bits, ~own, unused);
    read_status(value);
    checks++;
    if ((value & bits) != bits) begin
      fail($sformatf("%s: STATUS 0x%08h after writing 0x%08h with strobes %04b: a bit cleared without its byte's strobe",
                     name, value, bits, ~own));
    end
    apb_access(1'b1, ADDR_STATUS, bits, own, unused);
    read_status(value);
    checks++;
    if ((value & bits) != 0) begin
      fail($sformatf("%s: STATUS 0x%08h after writing 0x%08h with strobes %04b: a bit stayed set under its byte's strobe",
                     name, value, bits, own));
    end
    $display("strobes: %s, bits 0x%08h kept under strobes %04b and cleared under %04b", name, bits, ~own, own);
  endtask

  // one STFT frame of `beats` beats (bin 0 first), all zero; beats change at the falling edge, and stft_ready,
  // a register's output, read there is what the next rising edge sees
  int stft_starts = 0;

  task automatic send_stft(input logic [1:0] number, input int beats);
    for (int i = 0; i < beats; i++) begin
      @(negedge clk);
      stft_valid = 1'b1;
      stft_first = i == 0;
      stft_frame = number;
      stft_data = '0;
      while (!stft_ready) begin
        @(negedge clk);
      end
      // taken at the next rising edge
      stft_starts += i == 0;
    end
    @(negedge clk);
    stft_valid = 1'b0;
    stft_first = 1'b0;
  endtask

  // one mask frame of `beats` beats, every mask value 0xFF
  task automatic send_mask(input logic [1:0] number, input int beats);
    for (int i = 0; i < beats; i++) begin
      @(negedge clk);
      mask_valid = 1'b1;
      mask_first = i == 0;
      mask_frame = number;
      mask_data = 8'hFF;
      while (!mask_ready) begin
        @(negedge clk);
      end
    end
    @(negedge clk);
    mask_valid = 1'b0;
    mask_first = 1'b0;
  endtask

  int cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic [31:0] value;
  logic [31:0] frames;

  initial begin
    repeat (4) @(posedge pclk);
    #(DRIVE_NS);
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (16) @(posedge pclk);

    // STFT frame 0 cut after 6 beats by frame 1's bin 0 (STFT_FRAMING), frame 1 whole with its mask frame,
    // whose bin 0 comes after frame 1's bin 0, so that it pairs at once
    fork
      begin
        send_stft(2'd0, 6);
        send_stft(2'd1, 1024);
      end
      begin
        wait (stft_starts == 2);
        send_mask(2'd1, 256);
      end
    join_none

    // byte 0: STFT_FRAMING
    value = 0;
    for (int i = 0; i < 200 && value[0] == 1'b0; i++) begin
      read_status(value);
    end
    if (value[0] == 1'b0) begin
      fail("STFT_FRAMING not raised by the early stft_first");
    end else begin
      strobe_pair(0, 32'h0000_0001, "byte 0 (STFT_FRAMING)");
    end

    // byte 1: the slices' flags of the all-zero frame, once all its beams are taken
    frames = 0;
    while (frames[15:0] == 0 && cycle < FRAME_LIMIT) begin
      repeat (64) @(posedge pclk);
      apb_access(1'b0, ADDR_FRAMES, 32'h0, 4'h0, frames);
    end
    if (frames[15:0] == 0) begin
      fail($sformatf("no frame's beams all taken within %0d cycles of clk", FRAME_LIMIT));
    end else begin
      repeat (64) @(posedge pclk);
      read_status(value);
      $display("strobes: frame 1 done at cycle %0d, STATUS 0x%08h", cycle, value);
      if (value[10:8] == 0) begin
        fail("the all-zero frame raised none of STATUS[10:8]");
      end else begin
        strobe_pair(1, {21'd0, value[10:8], 8'd0}, "byte 1 (slice flags)");
      end
    end

    $display("strobes: %0d checks, %0d failures", checks, failures);
    if (failures == 0 && checks == 6) begin
      $display("STROBE PASS");
    end else begin
      $display("STROBE FAIL");
    end
    $finish;
  end

endmodule
