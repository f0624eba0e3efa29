// =============================================================================
// secded_encode.sv : Hsiao (72,64) check bit generator
// =============================================================================

module secded_encode (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // ---------------------------------------------------------------------------
  // Parity check matrix
  // ---------------------------------------------------------------------------
  // Data bits 0 to 55 take the 56 columns of weight three in ascending order,
  // and bits 56 to 63 the first eight columns of weight five. Row j is the
  // mask of data bits that check bit j covers.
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

  // ---------------------------------------------------------------------------
  // Check bits
  // ---------------------------------------------------------------------------
  for (genvar j = 0; j < 8; j++) begin : g_check
    assign check[j] = ^(data & ROWS[64 * j +: 64]);
  end

endmodule
