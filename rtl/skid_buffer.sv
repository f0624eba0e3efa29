// =============================================================================
// skid_buffer.sv : two-entry skid buffer, registered valid and ready
// =============================================================================

module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             out_valid_q;
  logic             spare_empty_q;
  logic [WIDTH-1:0] out_data_q;
  logic [WIDTH-1:0] spare_data_q;
  logic             out_free;
  logic             in_fire;
  logic             out_load;
  logic             spare_load;
  logic             out_clock;
  logic             spare_clock;

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------
  assign in_fire    = in_valid & spare_empty_q;
  assign out_free   = ~out_valid_q | out_ready;
  assign out_load   = out_free & (in_fire | ~spare_empty_q);
  assign spare_load = in_fire & ~out_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q   <= 1'b0;
      spare_empty_q <= 1'b1;
    end else if (out_free) begin
      out_valid_q   <= in_fire | ~spare_empty_q;
      spare_empty_q <= 1'b1;
    end else if (in_fire) begin
      spare_empty_q <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (test_enable),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_data_q <= spare_empty_q ? in_data : spare_data_q;
  end

  // ---------------------------------------------------------------------------
  // Spare register
  // ---------------------------------------------------------------------------
  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (test_enable),
    .gated_clk   (spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    spare_data_q <= in_data;
  end

  assign in_ready  = spare_empty_q;
  assign out_valid = out_valid_q;
  assign out_data  = out_data_q;

endmodule
