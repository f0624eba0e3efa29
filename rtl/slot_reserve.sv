// =============================================================================
// slot_reserve.sv : slot reservations of the injection head
// =============================================================================

module slot_reserve
  import ring_stop_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic [PHASE_WIDTH-1:0] phase,
  input  logic [PHASE_WIDTH-1:0] phase_next,
  input  logic [1:0]             request,
  input  logic [1:0]             slot_marked,
  input  logic [1:0]             slot_own_mark,
  input  logic [1:0]             pass_full,
  input  logic [1:0]             inject,
  output logic [1:0]             mark,
  output logic [1:0]             unmark
);

  logic [1:0]             outstanding;
  logic [1:0]             here;
  logic [PHASE_WIDTH-1:0] reserved_phase [2];

  // ---------------------------------------------------------------------------
  // Mark and unmark
  // ---------------------------------------------------------------------------
  // Own marks are cleared unless this is the outstanding slot still carrying
  // a flit, which covers stale marks and the used or given-up reservation.
  assign mark   = request & ~outstanding & pass_full & ~slot_marked;
  assign unmark = slot_own_mark & ~(here & pass_full);

  // ---------------------------------------------------------------------------
  // Outstanding reservations
  // ---------------------------------------------------------------------------
  logic [1:0] resolved;

  assign resolved = inject | (here & ~(slot_own_mark & pass_full));

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      outstanding <= mark | (outstanding & ~resolved);
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      if (rst) begin
        reserved_phase[d] <= '0;
      end else if (mark[d]) begin
        reserved_phase[d] <= phase;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reserved slot flags, one cycle ahead
  // ---------------------------------------------------------------------------
  // A mark made in this cycle is for the current phase and cannot match the
  // next one.
  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      if (rst) begin
        here[d] <= 1'b0;
      end else begin
        here[d] <= outstanding[d] & ~inject[d] & (reserved_phase[d] == phase_next);
      end
    end
  end

endmodule
