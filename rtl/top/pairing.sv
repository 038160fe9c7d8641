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
  output logic       mask_block,
  output logic       decision_valid,
  output logic       decision_pair,
  output logic       decision_generation,
  input  logic       decision_taken,
  output logic [3:0] alive,
  output logic [3:0] generation,
  output logic [3:0] alive_view,
  output logic [3:0] generation_view,
  output logic       frame_discarded,
  output logic       mask_dropped
);

  // Both inputs are framed again here, from the ports, so that every decision that involves both of them follows the
  // order of acceptance, while the input registers behind the ports may hold a beat for a frame time. The accepted
  // beats of both ports are registered first and taken a cycle later, which keeps the order and keeps the decisions
  // off the long port paths.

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

  // accepted beats of both ports
  logic       mask_start;
  logic       mask_body;
  logic [1:0] mask_number;
  logic [1:0] stft_number;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stft_start <= 1'b0;
      stft_body <= 1'b0;
      stft_number <= '0;
      mask_start <= 1'b0;
      mask_body <= 1'b0;
      mask_number <= '0;
    end else begin
      stft_start <= stft_accept && stft_first;
      stft_body <= stft_accept && !stft_first;
      stft_number <= stft_frame;
      mask_start <= mask_accept && mask_first;
      mask_body <= mask_accept && !mask_first;
      mask_number <= mask_frame;
    end
  end

  assign stft_started = stft_start ? 4'(1) << stft_number : 4'd0;
  assign stft_broken = (stft_start && stft_state == FRAME) ? 4'(1) << stft_current : 4'd0;

  // the STFT head may take a bin 0 in the cycle after its acceptance, before it is counted here
  assign alive_view = alive | stft_started;
  assign generation_view = generation ^ stft_started;
  assign stft_generation = !generation_view[stft_frame];

  // mask framing at the port
  state_t     mask_state;
  logic [7:0] mask_count;
  logic       target_valid;
  logic [1:0] target;
  logic       target_generation;
  logic       holding;
  logic       held_open;
  logic [1:0] held_number;
  logic [3:0] broken_pair;

  assign broken_pair = (mask_start && mask_state == FRAME && target_valid && alive[target] &&
                        generation[target] == target_generation) ? 4'(1) << target : 4'd0;

  // decisions for every number, from the state alone, so that the ports only select; a frame that a new bin 0
  // breaks is paired already, so it never counts here
  logic [3:0] unmasked;
  logic [3:0] match_by;
  logic [3:0] hold_by;
  logic [3:0] overtaken_by [4];

  assign unmasked = alive & ~masked;
  for (genvar n = 0; n < 4; n++) begin : g_number
    assign match_by[n] = unmasked[n];
    assign hold_by[n] = !unmasked[n] && (!seen || 2'(n) - newest == 2'd1);
    for (genvar k = 0; k < 4; k++) begin : g_older
      assign overtaken_by[n][k] = unmasked[k] && older[k][n];
    end
  end

  // decision on a new bin 0, or again for the held one
  logic       start_pair;
  logic       start_hold;
  logic       again_pair;
  logic       again_hold;
  logic       pair_now;
  logic       hold_now;
  logic       drop_now;
  logic [3:0] passed;
  logic [3:0] overtaken;
  logic [3:0] paired;

  assign start_pair = mask_start && match_by[mask_number];
  assign start_hold = mask_start && hold_by[mask_number];
  assign again_pair = holding && match_by[held_number];
  assign again_hold = holding && hold_by[held_number];
  assign pair_now = start_pair || again_pair;
  assign hold_now = start_hold || again_hold;
  assign drop_now = (mask_start || holding) && !pair_now && !hold_now;

  assign passed = hold_now ? unmasked : 4'd0;
  assign overtaken = start_pair ? overtaken_by[mask_number] : again_pair ? overtaken_by[held_number] : 4'd0;
  assign paired = start_pair ? 4'(1) << mask_number : again_pair ? 4'(1) << held_number : 4'd0;

  // nothing is accepted behind a held bin 0 until the mask input's head has taken it
  assign mask_block = start_hold || holding || held_open;

  // status events
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_discarded <= 1'b0;
      mask_dropped <= 1'b0;
    end else begin
      frame_discarded <= |(broken_pair | passed | overtaken);
      mask_dropped <= drop_now;
    end
  end

  // frames, mask first, STFT second
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      alive <= '0;
      masked <= '0;
      generation <= '0;
      newest <= '0;
      seen <= 1'b0;
    end else begin
      alive <= (alive & ~broken_pair & ~passed & ~overtaken & ~stft_broken) | stft_started;
      masked <= (masked | paired) & ~stft_started;
      generation <= generation ^ stft_started;
      if (stft_start) begin
        newest <= stft_number;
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
        if (stft_number == 2'(k)) begin
          older[k] <= '0;
        end else begin
          older[k][stft_number] <= 1'b1;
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
      stft_current <= stft_number;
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
    end else if (mask_start) begin
      mask_state <= FRAME;
      mask_count <= 8'd1;
    end else if (mask_body) begin
      case (mask_state)
        FRAME: begin
          mask_count <= mask_count + 8'd1;
          if (mask_count == 8'd255) begin
            mask_state <= BETWEEN;
          end
        end
        BETWEEN: mask_state <= DROP;
        default: ;
      endcase
    end
  end

  // the STFT frame of the mask frame at the port, until its last beat
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      target_valid <= 1'b0;
      target <= '0;
      target_generation <= 1'b0;
    end else if (mask_start) begin
      target_valid <= start_pair;
      target <= mask_number;
      target_generation <= generation[mask_number];
    end else if (again_pair) begin
      target_valid <= 1'b1;
      target <= held_number;
      target_generation <= generation[held_number];
    end else if (mask_body && mask_state == FRAME && mask_count == 8'd255) begin
      target_valid <= 1'b0;
    end
  end

  // decisions for the mask input's head, in the order of the bin 0 beats in its register (two at most)
  logic [1:0] decision_count;
  logic [1:0] decision_pairs;
  logic [1:0] decision_generations;
  logic       decision_push;
  logic       decision_push_pair;
  logic       decision_push_generation;
  logic [1:0] decision_slot;

  assign decision_push = (mask_start && !start_hold) || (holding && !again_hold);
  assign decision_push_pair = pair_now;
  assign decision_push_generation = generation[mask_start ? mask_number : held_number];
  assign decision_valid = decision_count != 2'd0;
  assign decision_pair = decision_pairs[0];
  assign decision_generation = decision_generations[0];
  assign decision_slot = decision_count - (decision_taken ? 2'd1 : 2'd0);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      decision_count <= '0;
      decision_pairs <= '0;
      decision_generations <= '0;
    end else begin
      if (decision_taken) begin
        decision_pairs[0] <= decision_pairs[1];
        decision_generations[0] <= decision_generations[1];
      end
      if (decision_push) begin
        decision_pairs[decision_slot[0]] <= decision_push_pair;
        decision_generations[decision_slot[0]] <= decision_push_generation;
      end
      decision_count <= decision_slot + (decision_push ? 2'd1 : 2'd0);
    end
  end

  // held bin 0
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      holding <= 1'b0;
      held_open <= 1'b0;
      held_number <= '0;
    end else begin
      if (mask_start) begin
        holding <= start_hold;
        held_number <= mask_number;
      end else if (holding && !again_hold) begin
        holding <= 1'b0;
      end
      if (start_hold) begin
        held_open <= 1'b1;
      end else if (decision_taken && !holding && decision_count == 2'd1) begin
        held_open <= 1'b0;
      end
    end
  end

endmodule
