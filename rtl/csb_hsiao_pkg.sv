// ============================================================================
// csb_hsiao_pkg.sv  Hsiao (72,64) SEC-DED code of the store
// ============================================================================

package csb_hsiao_pkg;

  // ==========================================================================
  // Check matrix
  // ==========================================================================

  // Data bits 0 to 55 take the 56 columns of weight 3 in ascending order, and
  // bits 56 to 63 the eight rotations of 8'b0001_1111. Every row then covers
  // exactly 26 data bits, which keeps the check and syndrome trees balanced.
  function automatic logic [511:0] hsiao_build_columns();
    logic [511:0] columns;
    int               column;

    column = 0;
    for (int first = 0; first < 8; first++)
      for (int second = first + 1; second < 8; second++)
        for (int third = second + 1; third < 8; third++) begin
          columns[8*column +: 8] = 8'((1 << first) | (1 << second) | (1 << third));
          column++;
        end

    for (int rotation = 0; rotation < 8; rotation++)
      columns[8*(56 + rotation) +: 8] = 8'((16'h1f1f << rotation) >> 8);

    return columns;
  endfunction

  localparam logic [511:0] HSIAO_COLUMNS = hsiao_build_columns();

  function automatic logic [511:0] hsiao_build_rows();
    logic [511:0] rows;

    for (int row = 0; row < 8; row++)
      for (int bit_index = 0; bit_index < 64; bit_index++)
        rows[64*row + bit_index] = HSIAO_COLUMNS[8*bit_index + row];

    return rows;
  endfunction

  localparam logic [511:0] HSIAO_ROWS = hsiao_build_rows();

  // ==========================================================================
  // Encode and decode
  // ==========================================================================

  typedef struct packed {
    logic [63:0] data;
    logic        corrected;
    logic        uncorrectable;
  } hsiao_result_t;

  function automatic logic [7:0] hsiao_check(input logic [63:0] data);
    logic [7:0] check;

    for (int row = 0; row < 8; row++)
      check[row] = ^(data & HSIAO_ROWS[64*row +: 64]);

    return check;
  endfunction

  function automatic logic [7:0] hsiao_syndrome(input logic [63:0] data, input logic [7:0] check);
    return hsiao_check(data) ^ check;
  endfunction

  // A syndrome of weight 1 points at a check bit, so the data passes unchanged
  // but still counts as corrected.
  function automatic hsiao_result_t hsiao_decode(input logic [63:0] data, input logic [7:0] check);
    hsiao_result_t result;
    logic [7:0]    syndrome;
    logic [63:0]   data_flip;
    logic          check_flip;

    syndrome = hsiao_syndrome(data, check);

    for (int bit_index = 0; bit_index < 64; bit_index++)
      data_flip[bit_index] = syndrome == HSIAO_COLUMNS[8*bit_index +: 8];

    check_flip = syndrome != 8'd0 && (syndrome & (syndrome - 8'd1)) == 8'd0;

    result.data          = data ^ data_flip;
    result.corrected     = |data_flip || check_flip;
    result.uncorrectable = syndrome != 8'd0 && !result.corrected;

    return result;
  endfunction

endpackage
