// =============================================================================
// reset_sync.sv : two-flop reset synchronizer, synchronous assertion
// =============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  // Both edges of rst_n pass through the flops, so the reset reaches every
  // register on the same clock edge. The flops carry no reset of their own.
  logic stage_1_q;
  logic stage_2_q;

  always_ff @(posedge clk) begin
    stage_1_q <= rst_n;
    stage_2_q <= stage_1_q;
  end

  // shift mode holds the design out of reset
  assign rst = ~stage_2_q & ~test_mode;

endmodule
