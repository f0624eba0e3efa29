// =============================================================================
// secded_decode.sv : Hsiao (72,64) corrector, two pipeline stages
// =============================================================================

module secded_decode (
  input  logic        clk,
  input  logic [63:0] data_in,
  input  logic [7:0]  check_in,
  output logic [63:0] data_out,
  output logic        corrected,
  output logic        uncorrectable
);

  // ---------------------------------------------------------------------------
  // Parity check matrix
  // ---------------------------------------------------------------------------
  // Same matrix as secded_encode: 56 columns of weight three in ascending
  // order, then the first eight of weight five.
  localparam logic [63:0] WEIGHT_FIVE = 64'h57_4F_3E_3D_3B_37_2F_1F;

  // rows are flat, 64 bits each, because Icarus takes no packed array parameter
  function automatic logic [511:0] parity_rows();
    logic [511:0] rows;
    logic [7:0]   value;
    int           weight;
    int           column;
    rows   = '0;
    column = 0;
    for (int number = 0; number < 256; number++) begin
      value  = 8'(number);
      weight = 0;
      for (int j = 0; j < 8; j++) begin
        weight = weight + int'(value[j]);
      end
      if (weight == 3) begin
        for (int j = 0; j < 8; j++) begin
          rows[64 * j + column] = value[j];
        end
        column = column + 1;
      end
    end
    for (int k = 0; k < 8; k++) begin
      for (int j = 0; j < 8; j++) begin
        rows[64 * j + 56 + k] = WEIGHT_FIVE[8 * k + j];
      end
    end
    return rows;
  endfunction

  localparam logic [511:0] ROWS = parity_rows();

  logic [7:0]  syndrome;
  logic [63:0] data_q;
  logic [7:0]  syndrome_q;
  logic [63:0] flip;
  logic        check_flip;

  // ---------------------------------------------------------------------------
  // Syndrome
  // ---------------------------------------------------------------------------
  for (genvar j = 0; j < 8; j++) begin : g_syndrome
    assign syndrome[j] = check_in[j] ^ (^(data_in & ROWS[64 * j +: 64]));
  end

  // The caller gates clk to hold the stage. The syndrome tree and the
  // correction sit on either side of this register, to keep the macro read
  // and the decode out of one cycle.
  always_ff @(posedge clk) begin
    data_q     <= data_in;
    syndrome_q <= syndrome;
  end

  // ---------------------------------------------------------------------------
  // Correction
  // ---------------------------------------------------------------------------
  for (genvar k = 0; k < 64; k++) begin : g_flip
    logic [7:0] column;
    for (genvar j = 0; j < 8; j++) begin : g_row
      assign column[j] = ROWS[64 * j + k];
    end
    assign flip[k] = syndrome_q == column;
  end

  always_comb begin
    check_flip = 1'b0;
    for (int j = 0; j < 8; j++) begin
      check_flip = check_flip | (syndrome_q == 8'(1 << j));
    end
  end

  assign data_out      = data_q ^ flip;
  assign corrected     = (|flip) | check_flip;
  assign uncorrectable = (syndrome_q != 8'h00) & ~corrected;

endmodule
