// =============================================================================
// sync_2ff.sv : two-flop data synchronizer
// =============================================================================

module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The first stage has no reset and no logic at its input, to keep every bit
  // a plain crossing for the CDC check.
  logic [WIDTH-1:0] stage_1_q;
  logic [WIDTH-1:0] stage_2_q;

  always_ff @(posedge clk) begin
    stage_1_q <= d;
    stage_2_q <= stage_1_q;
  end

  assign q = stage_2_q;

endmodule
