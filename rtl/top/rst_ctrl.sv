module rst_ctrl (
  input  logic       clk,
  input  logic       pclk,
  input  logic       rst_n,
  input  logic       presetn,
  input  logic       test_mode,
  output logic       core_rst_n,
  output logic       apb_rst_n,
  output logic [3:0] slice_rst_n
);

  logic core_synced;
  logic apb_synced;

  // release synchronizers
  sync_2ff u_core_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_synced)
  );

  sync_2ff u_apb_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (1'b1),
    .q     (apb_synced)
  );

  assign core_rst_n = test_mode ? rst_n : core_synced;
  assign apb_rst_n = test_mode ? presetn : apb_synced;

  // slice reset stages
  // the four identical flops are kept apart so that each can be placed toward its slice
  for (genvar s = 0; s < 4; s++) begin : g_slice
    (* keep *) logic stage;

    (* keep *)
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        stage <= 1'b0;
      end else begin
        stage <= 1'b1;
      end
    end

    assign slice_rst_n[s] = test_mode ? core_rst_n : stage;
  end

endmodule
