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

  // the diagonal words are read in steps 0 to 3, then word k is read in step MainRead + 4k and
  // written in step FirstWrite + 4k, and the lane takes the noise and speech parts of the word in
  // the four cycles between
  localparam int MainRead = 7;
  localparam int FirstWrite = MainRead + 11;
  localparam int LastWrite = FirstWrite + 124;
  localparam int IndexStep = MainRead - 3;
  localparam int TagStep = MainRead + 2;

  logic               exponent_clk;
  logic signed [8:0]  power_exponent;
  logic [5:0]         power_length;

  logic [7:0]         step;
  logic               running;
  logic [7:0]         next_step;
  logic [7:0]         read_offset;
  logic [7:0]         write_offset;
  logic [7:0]         index_offset;
  logic [7:0]         tag_offset;
  logic               scan_read;
  logic               main_read;
  logic               main_write;
  logic [4:0]         pair_word;
  logic [5:0]         pair;

  logic               request_enable;
  logic               request_write;
  logic [4:0]         request_entry;
  logic [1:0]         product_index;
  logic [3:0]         left_index;
  logic [3:0]         right_index;
  logic               negate;
  logic               second;
  logic               scan_word;
  logic               scan_first;
  logic               exponent_load;
  logic               tag_valid;
  logic               tag_speech;
  logic               tag_part;
  logic               tag_diagonal;
  logic [2:0]         tag_index;
  logic               finish;

  logic signed [32:0] product;
  logic [63:0]        noise_write_data;
  logic [63:0]        speech_write_data;
  logic [7:0]         noise_exponent_bits;
  logic [7:0]         speech_exponent_bits;
  logic [6:0]         noise_r_amount;
  logic [6:0]         noise_p_amount;
  logic [6:0]         speech_r_amount;
  logic [6:0]         speech_p_amount;
  logic               noise_diagonal;
  logic               speech_diagonal;
  logic               diagonal_first;
  logic [30:0]        diagonal_value;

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
  assign running = start || (busy && step != 8'(LastWrite));
  assign next_step = start ? 8'd0 : step + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 8'd0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      if (running) begin
        step <= next_step;
      end
      busy <= running;
      done <= busy && step == 8'(LastWrite);
    end
  end

  // decode of the next step
  assign read_offset = next_step - 8'(MainRead);
  assign write_offset = next_step - 8'(FirstWrite);
  assign index_offset = next_step - 8'(IndexStep);
  assign tag_offset = next_step - 8'(TagStep);
  assign scan_read = next_step < 8'd4;
  assign main_read = !read_offset[7] && read_offset[1:0] == 2'd0;
  assign main_write = !write_offset[7] && write_offset[1:0] == 2'd0;
  assign pair_word = index_offset[6:2];
  assign product_index = index_offset[1:0];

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
      default: pair = {index_offset[3:2], product_index[1], index_offset[3:2], product_index[1]};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_enable <= 1'b0;
      request_write <= 1'b0;
      request_entry <= 5'd0;
      left_index <= 4'd0;
      right_index <= 4'd0;
      negate <= 1'b0;
      second <= 1'b0;
      scan_word <= 1'b0;
      scan_first <= 1'b0;
      exponent_load <= 1'b0;
      tag_valid <= 1'b0;
      tag_speech <= 1'b0;
      tag_part <= 1'b0;
      tag_diagonal <= 1'b0;
      tag_index <= 3'd0;
      finish <= 1'b0;
    end else begin
      // memory requests
      request_enable <= running && (scan_read || main_read || main_write);
      request_write <= running && main_write;
      if (main_write) begin
        request_entry <= write_offset[6:2];
      end else if (main_read) begin
        request_entry <= read_offset[6:2];
      end else begin
        request_entry <= {3'd0, next_step[1:0]};
      end

      // outer product operands, four products a word, five steps ahead of the lane
      if (pair_word < 5'd4) begin
        left_index <= {pair[5:3], product_index[0]};
        right_index <= {pair[2:0], product_index[0]};
      end else begin
        left_index <= {pair[5:3], product_index[0] ^ product_index[1]};
        right_index <= {pair[2:0], product_index[0]};
      end
      negate <= pair_word >= 5'd4 && product_index == 2'd3;
      second <= product_index[0];

      // old diagonal scan and new exponent
      scan_word <= running && next_step >= 8'd2 && next_step <= 8'd5;
      scan_first <= running && next_step == 8'd2;
      exponent_load <= running && next_step >= 8'd6 && next_step <= 8'd8;

      // lane tags
      tag_valid <= running && !tag_offset[7];
      tag_speech <= tag_offset[0];
      tag_part <= tag_offset[1];
      tag_diagonal <= tag_offset[6:4] == 3'd0;
      tag_index <= tag_offset[3:1];

      finish <= running && next_step == 8'(LastWrite);
    end
  end

  // outer products, exponents and the shared lane
  outer_product u_outer_product (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (busy),
    .vector      (vector),
    .left_index  (left_index),
    .right_index (right_index),
    .negate      (negate),
    .second      (second),
    .product     (product)
  );

  cov_exponent u_noise_exponent (
    .clk               (clk),
    .scan_en           (scan_en),
    .read_data         (noise_read_data),
    .scan_word         (scan_word),
    .scan_first        (scan_first),
    .exponent_load     (exponent_load),
    .power_exponent    (power_exponent),
    .diagonal_valid    (noise_diagonal),
    .diagonal_first    (diagonal_first),
    .diagonal_value    (diagonal_value),
    .finish            (finish),
    .new_exponent_bits (noise_exponent_bits),
    .r_amount          (noise_r_amount),
    .p_amount          (noise_p_amount),
    .norm_shift        (noise_norm_shift),
    .zero              (noise_zero)
  );

  cov_exponent u_speech_exponent (
    .clk               (clk),
    .scan_en           (scan_en),
    .read_data         (speech_read_data),
    .scan_word         (scan_word),
    .scan_first        (scan_first),
    .exponent_load     (exponent_load),
    .power_exponent    (power_exponent),
    .diagonal_valid    (speech_diagonal),
    .diagonal_first    (diagonal_first),
    .diagonal_value    (diagonal_value),
    .finish            (finish),
    .new_exponent_bits (speech_exponent_bits),
    .r_amount          (speech_r_amount),
    .p_amount          (speech_p_amount),
    .norm_shift        (speech_norm_shift),
    .zero              (speech_zero)
  );

  cov_datapath u_datapath (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .enable               (busy),
    .noise_read_data      (noise_read_data),
    .speech_read_data     (speech_read_data),
    .product              (product),
    .noise_r_amount       (noise_r_amount),
    .noise_p_amount       (noise_p_amount),
    .speech_r_amount      (speech_r_amount),
    .speech_p_amount      (speech_p_amount),
    .noise_weight         (~mask),
    .speech_weight        (mask),
    .noise_shift          (noise_shift),
    .speech_shift         (speech_shift),
    .noise_exponent_bits  (noise_exponent_bits),
    .speech_exponent_bits (speech_exponent_bits),
    .tag_valid            (tag_valid),
    .tag_speech           (tag_speech),
    .tag_part             (tag_part),
    .tag_diagonal         (tag_diagonal),
    .tag_index            (tag_index),
    .noise_write_data     (noise_write_data),
    .speech_write_data    (speech_write_data),
    .noise_diagonal       (noise_diagonal),
    .speech_diagonal      (speech_diagonal),
    .diagonal_first       (diagonal_first),
    .diagonal_value       (diagonal_value)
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

`ifndef SYNTHESIS
  // Simulation only: the assertions below hold from the first reset on. Before it the
  // registers start from any value (all ones or random in gate-level runs) and the
  // reset input may still be high, so the checks wait until rst_n has been low once.
  logic reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge clk or negedge rst_n)
    if (!rst_n) reset_seen <= 1'b1;
    else reset_seen <= reset_seen;

  start_when_idle: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(start && (busy || !init_done)));
  inputs_held: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) busy |-> $stable({bin, mask, speech_shift, noise_shift, vector, power_max}));

`endif
endmodule
