// Reset synchronizer with test bypass

module rch_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk_core,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [STAGES-1:0] stage;

  // Assert at once, release on the clock
  if (STAGES == 1) begin : g_single
    always_ff @(posedge clk_core or negedge arst_n) begin
      if (!arst_n) begin
        stage <= 1'b0;
      end else begin
        stage <= 1'b1;
      end
    end
  end else begin : g_chain
    always_ff @(posedge clk_core or negedge arst_n) begin
      if (!arst_n) begin
        stage <= '0;
      end else begin
        stage <= {stage[STAGES-2:0], 1'b1};
      end
    end
  end

  // Bypass in test mode so that no scanned register drives a reset
  assign rst_n_out = test_mode ? arst_n : stage[STAGES-1];

endmodule
