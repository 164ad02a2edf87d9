// ============================================================================
// ivy_sft_reset_sync.sv : reset synchronizer and first reset-tree stage
// ============================================================================

module ivy_sft_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic [1:0] sync_q;
  logic       tree_q;

  // Synchronizer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sync_q <= 2'b00;
    else
      sync_q <= {sync_q[0], 1'b1};
  end

  // Reset tree stage
  // Set by the pin as well, so that no logic acts at the first edge after
  // the fall. At the release its data input still reads 1, so the removal
  // of the set has no recovery hazard.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tree_q <= 1'b1;
    else
      tree_q <= ~sync_q[1];
  end

  // The tester drives the reset pin straight through in test mode, so that
  // scan capture is not held off by the synchronizer and tree stages.
  assign rst = test_mode ? ~rst_n : tree_q;

endmodule
