module pairing (
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       stft_accept,
  input  logic       stft_first,
  input  logic [1:0] stft_frame,
  output logic       stft_generation,
  input  logic       mask_accept,
  input  logic       mask_first,
  input  logic [1:0] mask_frame,
  output logic [2:0] mask_tag,
  output logic       mask_block,
  input  logic       held_taken,
  output logic       held_decided,
  output logic       held_pair,
  output logic       held_generation,
  output logic [3:0] alive,
  output logic [3:0] generation,
  output logic       frame_discarded,
  output logic       mask_dropped
);

  // Both inputs are framed again here, at the ports, so that every decision that involves both of them follows the
  // order of acceptance, while the input registers behind the ports may hold a beat for a frame time.

  typedef enum logic [1:0] {
    DROP,
    BETWEEN,
    FRAME
  } state_t;

  // STFT frames by number
  logic [3:0] masked;
  logic [3:0] older [4];
  logic [1:0] newest;
  logic       seen;

  // STFT framing at the port
  state_t     stft_state;
  logic [9:0] stft_count;
  logic [1:0] stft_current;
  logic       stft_start;
  logic       stft_body;
  logic [3:0] stft_started;
  logic [3:0] stft_broken;

  assign stft_start = stft_accept && stft_first;
  assign stft_body = stft_accept && !stft_first;
  assign stft_started = stft_start ? 4'(1) << stft_frame : 4'd0;
  assign stft_broken = (stft_start && stft_state == FRAME) ? 4'(1) << stft_current : 4'd0;
  assign stft_generation = !generation[stft_frame];

  // mask framing at the port
  state_t     mask_state;
  logic [7:0] mask_count;
  logic       target_valid;
  logic [1:0] target;
  logic       target_generation;
  logic       holding;
  logic [1:0] held_number;
  logic       mask_start;
  logic       mask_body;
  logic [3:0] broken_pair;
  logic [3:0] alive_now;

  assign mask_start = mask_accept && mask_first;
  assign mask_body = mask_accept && !mask_first;
  assign broken_pair = (mask_start && mask_state == FRAME && target_valid && alive[target] &&
                        generation[target] == target_generation) ? 4'(1) << target : 4'd0;
  assign alive_now = alive & ~broken_pair;

  // decision, on a new bin 0 or again for the held one
  logic       decide;
  logic [1:0] number;
  logic [1:0] distance;
  logic       match;
  logic       hold;
  logic       pair_now;
  logic       hold_now;
  logic       drop_now;
  logic [3:0] unmasked;
  logic [3:0] passed;
  logic [3:0] overtaken;

  assign decide = mask_start || holding;
  assign number = mask_start ? mask_frame : held_number;
  assign distance = number - newest;
  assign match = alive_now[number] && !masked[number];
  assign hold = !match && (!seen || distance == 2'd1);
  assign pair_now = decide && match;
  assign hold_now = decide && hold;
  assign drop_now = decide && !match && !hold;

  assign unmasked = alive_now & ~masked;
  assign passed = hold_now ? unmasked : 4'd0;
  for (genvar k = 0; k < 4; k++) begin : g_overtaken
    assign overtaken[k] = pair_now && unmasked[k] && older[k][number];
  end

  assign mask_tag = {mask_start && hold, match, generation[mask_frame]};
  assign mask_block = (mask_start && hold) || holding || (held_decided && !held_taken);
  assign frame_discarded = |(broken_pair | passed | overtaken);
  assign mask_dropped = drop_now;

  // frames, mask first, STFT second
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      alive <= '0;
      masked <= '0;
      generation <= '0;
      newest <= '0;
      seen <= 1'b0;
    end else begin
      alive <= (alive_now & ~passed & ~overtaken & ~stft_broken) | stft_started;
      masked <= (masked | (pair_now ? 4'(1) << number : 4'd0)) & ~stft_started;
      generation <= generation ^ stft_started;
      if (stft_start) begin
        newest <= stft_frame;
        seen <= 1'b1;
      end
    end
  end

  // arrival order, older[k][n] when frame k came before frame n
  for (genvar k = 0; k < 4; k++) begin : g_order
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        older[k] <= '0;
      end else if (stft_start) begin
        if (stft_frame == 2'(k)) begin
          older[k] <= '0;
        end else begin
          older[k][stft_frame] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stft_state <= DROP;
      stft_count <= '0;
      stft_current <= '0;
    end else if (stft_start) begin
      stft_state <= FRAME;
      stft_count <= 10'd1;
      stft_current <= stft_frame;
    end else if (stft_body) begin
      case (stft_state)
        FRAME: begin
          stft_count <= stft_count + 10'd1;
          if (stft_count == 10'd1023) begin
            stft_state <= BETWEEN;
          end
        end
        BETWEEN: stft_state <= DROP;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mask_state <= DROP;
      mask_count <= '0;
      target_valid <= 1'b0;
      target <= '0;
      target_generation <= 1'b0;
    end else if (mask_start) begin
      mask_state <= FRAME;
      mask_count <= 8'd1;
      target_valid <= match;
      target <= mask_frame;
      target_generation <= generation[mask_frame];
    end else if (holding && pair_now) begin
      target_valid <= 1'b1;
      target <= held_number;
      target_generation <= generation[held_number];
    end else if (mask_body) begin
      case (mask_state)
        FRAME: begin
          mask_count <= mask_count + 8'd1;
          if (mask_count == 8'd255) begin
            mask_state <= BETWEEN;
            target_valid <= 1'b0;
          end
        end
        BETWEEN: mask_state <= DROP;
        default: ;
      endcase
    end
  end

  // held bin 0, decided here and then taken by the mask input's head
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      holding <= 1'b0;
      held_number <= '0;
      held_decided <= 1'b0;
      held_pair <= 1'b0;
      held_generation <= 1'b0;
    end else begin
      if (mask_start) begin
        holding <= hold;
        held_number <= mask_frame;
      end else if (holding && !hold) begin
        holding <= 1'b0;
        held_decided <= 1'b1;
        held_pair <= match;
        held_generation <= generation[held_number];
      end
      if (held_taken) begin
        held_decided <= 1'b0;
      end
    end
  end

endmodule
