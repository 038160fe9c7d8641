module cov_update (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // bin
  input  logic               start,
  input  logic [5:0]         bin,
  input  logic [7:0]         mask,
  input  logic [3:0]         speech_shift,
  input  logic [3:0]         noise_shift,
  input  logic [255:0]       vector,
  input  logic [31:0]        power_max,
  output logic               done,
  output logic               busy,
  output logic signed [6:0]  noise_norm_shift,
  output logic               noise_zero,
  output logic signed [6:0]  speech_norm_shift,
  output logic               speech_zero,
  output logic               init_done,

  // covariance memories
  output logic               upd_enable,
  output logic               upd_write,
  output logic [10:0]        upd_address,
  output logic [63:0]        upd_noise_write_data,
  output logic [63:0]        upd_speech_write_data,
  input  logic [63:0]        noise_read_data,
  input  logic [63:0]        speech_read_data,

  // weights memory, initialization only
  output logic               init_w_enable,
  output logic               init_w_write,
  output logic [7:0]         init_w_address,
  output logic [63:0]        init_w_write_data
);

  // the diagonal words are read in steps 0 to 3, then word k is read in step MainRead + 2k and
  // written in step FirstWrite + 2k, so reads and writes take alternate cycles
  localparam int MainRead = 7;
  localparam int FirstWrite = MainRead + 9;
  localparam int LastWrite = FirstWrite + 62;
  localparam int IndexStep = MainRead - 1;
  localparam int TagStep = MainRead + 2;

  logic               exponent_clk;
  logic signed [8:0]  power_exponent;
  logic [5:0]         power_length;

  logic [6:0]         step;
  logic               running;
  logic [6:0]         next_step;
  logic [6:0]         read_offset;
  logic [6:0]         write_offset;
  logic [6:0]         index_offset;
  logic [6:0]         tag_offset;
  logic               scan_read;
  logic               main_read;
  logic               main_write;
  logic [4:0]         pair_word;
  logic [5:0]         pair;

  logic               request_enable;
  logic               request_write;
  logic [4:0]         request_entry;
  logic [2:0]         first_index;
  logic [2:0]         second_index;
  logic               imaginary;
  logic               scan_word;
  logic               scan_first;
  logic               exponent_load;
  logic               tag_valid;
  logic               tag_part;
  logic               tag_diagonal;
  logic [2:0]         tag_index;
  logic               finish;

  logic signed [32:0] product;
  logic [63:0]        noise_write_data;
  logic [63:0]        speech_write_data;

  logic               init_active;
  logic [10:0]        init_count;

  // the bin inputs come straight from the receiver, which holds the packet until the update is done
  bit_length #(
    .Width       (32),
    .LengthWidth (6)
  ) u_power_length (
    .value  (power_max),
    .length (power_length)
  );

  clock_gate u_exponent_gate (
    .clk         (clk),
    .enable      (exponent_load),
    .test_enable (scan_en),
    .gated_clk   (exponent_clk)
  );

  always_ff @(posedge exponent_clk) begin
    if (power_max == 32'd0) begin
      power_exponent <= -9'sd32;
    end else begin
      power_exponent <= $signed({3'd0, power_length}) - 9'sd30;
    end
  end

  // step counter
  assign running = start || (busy && step != 7'(LastWrite));
  assign next_step = start ? 7'd0 : step + 7'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 7'd0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      if (running) begin
        step <= next_step;
      end
      busy <= running;
      done <= busy && step == 7'(LastWrite);
    end
  end

  // decode of the next step
  assign read_offset = next_step - 7'(MainRead);
  assign write_offset = next_step - 7'(FirstWrite);
  assign index_offset = next_step - 7'(IndexStep);
  assign tag_offset = next_step - 7'(TagStep);
  assign scan_read = next_step < 7'd4;
  assign main_read = !read_offset[6] && !read_offset[0];
  assign main_write = !write_offset[6] && !write_offset[0];
  assign pair_word = index_offset[5:1];

  // upper entries in row order
  always_comb begin
    case (pair_word)
      5'd4: pair = {3'd0, 3'd1};
      5'd5: pair = {3'd0, 3'd2};
      5'd6: pair = {3'd0, 3'd3};
      5'd7: pair = {3'd0, 3'd4};
      5'd8: pair = {3'd0, 3'd5};
      5'd9: pair = {3'd0, 3'd6};
      5'd10: pair = {3'd0, 3'd7};
      5'd11: pair = {3'd1, 3'd2};
      5'd12: pair = {3'd1, 3'd3};
      5'd13: pair = {3'd1, 3'd4};
      5'd14: pair = {3'd1, 3'd5};
      5'd15: pair = {3'd1, 3'd6};
      5'd16: pair = {3'd1, 3'd7};
      5'd17: pair = {3'd2, 3'd3};
      5'd18: pair = {3'd2, 3'd4};
      5'd19: pair = {3'd2, 3'd5};
      5'd20: pair = {3'd2, 3'd6};
      5'd21: pair = {3'd2, 3'd7};
      5'd22: pair = {3'd3, 3'd4};
      5'd23: pair = {3'd3, 3'd5};
      5'd24: pair = {3'd3, 3'd6};
      5'd25: pair = {3'd3, 3'd7};
      5'd26: pair = {3'd4, 3'd5};
      5'd27: pair = {3'd4, 3'd6};
      5'd28: pair = {3'd4, 3'd7};
      5'd29: pair = {3'd5, 3'd6};
      5'd30: pair = {3'd5, 3'd7};
      5'd31: pair = {3'd6, 3'd7};
      default: pair = {index_offset[2:0], index_offset[2:0]};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_enable <= 1'b0;
      request_write <= 1'b0;
      request_entry <= 5'd0;
      first_index <= 3'd0;
      second_index <= 3'd0;
      imaginary <= 1'b0;
      scan_word <= 1'b0;
      scan_first <= 1'b0;
      exponent_load <= 1'b0;
      tag_valid <= 1'b0;
      tag_part <= 1'b0;
      tag_diagonal <= 1'b0;
      tag_index <= 3'd0;
      finish <= 1'b0;
    end else begin
      // memory requests
      request_enable <= running && (scan_read || main_read || main_write);
      request_write <= running && main_write;
      if (main_write) begin
        request_entry <= write_offset[5:1];
      end else if (main_read) begin
        request_entry <= read_offset[5:1];
      end else begin
        request_entry <= {3'd0, next_step[1:0]};
      end

      // outer product operands, three steps ahead of the lanes
      first_index <= pair[5:3];
      second_index <= pair[2:0];
      imaginary <= index_offset[0] && pair_word >= 5'd4;

      // old diagonal scan and new exponent
      scan_word <= running && next_step >= 7'd2 && next_step <= 7'd5;
      scan_first <= running && next_step == 7'd2;
      exponent_load <= running && next_step >= 7'd6 && next_step <= 7'd8;

      // lane tags
      tag_valid <= running && !tag_offset[6];
      tag_part <= tag_offset[0];
      tag_diagonal <= tag_offset[5:3] == 3'd0;
      tag_index <= tag_offset[2:0];

      finish <= running && next_step == 7'(LastWrite);
    end
  end

  // outer products and lanes
  outer_product u_outer_product (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (busy),
    .vector       (vector),
    .first_index  (first_index),
    .second_index (second_index),
    .imaginary    (imaginary),
    .product      (product)
  );

  cov_lane u_noise_lane (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .weight          (~mask),
    .shift           (noise_shift),
    .read_data       (noise_read_data),
    .product         (product),
    .scan_word       (scan_word),
    .scan_first      (scan_first),
    .exponent_load   (exponent_load),
    .power_exponent  (power_exponent),
    .datapath_enable (busy),
    .tag_valid       (tag_valid),
    .tag_part        (tag_part),
    .tag_diagonal    (tag_diagonal),
    .tag_index       (tag_index),
    .finish          (finish),
    .write_data      (noise_write_data),
    .norm_shift      (noise_norm_shift),
    .zero            (noise_zero)
  );

  cov_lane u_speech_lane (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .weight          (mask),
    .shift           (speech_shift),
    .read_data       (speech_read_data),
    .product         (product),
    .scan_word       (scan_word),
    .scan_first      (scan_first),
    .exponent_load   (exponent_load),
    .power_exponent  (power_exponent),
    .datapath_enable (busy),
    .tag_valid       (tag_valid),
    .tag_part        (tag_part),
    .tag_diagonal    (tag_diagonal),
    .tag_index       (tag_index),
    .finish          (finish),
    .write_data      (speech_write_data),
    .norm_shift      (speech_norm_shift),
    .zero            (speech_zero)
  );

  // initialization clears both covariance memories and writes e0 to every bin of the weights.
  // init_active resets to 1, so address 0 is also written while rst_n is low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_count <= 11'd0;
    end else if (init_active) begin
      init_count <= init_count + 11'd1;
      if (init_count == 11'd2047) begin
        init_active <= 1'b0;
      end
    end
  end

  assign init_done = !init_active;
  assign init_w_enable = init_active && init_count[10:8] == 3'd0;
  assign init_w_write = 1'b1;
  assign init_w_address = init_count[7:0];
  assign init_w_write_data = {49'd0, init_count[1:0] == 2'd0, 14'd0};

  // memory requests
  assign upd_enable = init_active || request_enable;
  assign upd_write = init_active || request_write;
  assign upd_address = init_active ? init_count : {bin, request_entry};
  assign upd_noise_write_data = init_active ? 64'd0 : noise_write_data;
  assign upd_speech_write_data = init_active ? 64'd0 : speech_write_data;

  start_when_idle: assert property (@(posedge clk) disable iff (!rst_n) !(start && (busy || !init_done)));
  inputs_held: assert property (@(posedge clk) disable iff (!rst_n) busy |-> $stable({bin, mask, speech_shift, noise_shift, vector, power_max}));

endmodule
