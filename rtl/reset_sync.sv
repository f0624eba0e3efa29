// =============================================================================
// reset_sync.sv : two-flop reset synchronizer, synchronous assertion
// =============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst,
  output logic rst_next
);

  // Both edges of rst_n pass through the flops, so the reset reaches every
  // register on the same clock edge. The flops carry no reset of their own.
  logic stage_1_q;
  logic stage_2_q;
  logic stage_3_q;

  always_ff @(posedge clk) begin
    stage_1_q <= rst_n;
    stage_2_q <= stage_1_q;
    stage_3_q <= stage_2_q;
  end

  // The third flop retimes the synchronized reset, so rst_next leads rst by
  // one cycle. Port gating registers load rst_next and fall with the logic.
  // shift mode holds the design out of reset
  assign rst_next = ~stage_2_q & ~test_mode;
  assign rst      = ~stage_3_q & ~test_mode;

endmodule
