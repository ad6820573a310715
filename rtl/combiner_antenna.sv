// -----------------------------------------------------------------------------
// combiner_antenna.sv     One antenna's weighted chip in carry-save form
// -----------------------------------------------------------------------------

module combiner_antenna (
  input  logic signed [9:0]  weight_re,
  input  logic signed [9:0]  weight_im,
  input  logic signed [9:0]  chip_re,
  input  logic signed [9:0]  chip_im,
  output logic        [20:0] real_sum,
  output logic        [20:0] real_carry,
  output logic        [20:0] imag_sum,
  output logic        [20:0] imag_carry
);

  // conj(w) * x = (wr xr + wi xi) + j (wr xi - wi xr). The chip parts are
  // Booth recoded (radix 4, five digits); the weight parts are the
  // multiplicands. Each partial product has its top bit inverted, so every row
  // is a non-negative 11-bit number and the sum of 2^10 4^i over all rows is
  // subtracted once in the combiner. A negative digit adds its one at the row's
  // lowest column. All rows are non-negative and sum below 2^21, so 21-bit
  // carry-save rows hold the sum exactly.

  localparam int ROWS = 12;

  // ===========================================================================
  // Booth rows
  // ===========================================================================

  function automatic logic [20:0] booth_row(input logic [9:0] multiplier,
                                            input logic [9:0] multiplicand,
                                            input logic       negate_product,
                                            input int         digit);
    logic        bit_high;
    logic        bit_mid;
    logic        bit_low;
    logic        one;
    logic        two;
    logic        negative;
    logic [10:0] wide;
    logic [10:0] magnitude;
    logic [10:0] row;
    bit_high  = multiplier[2*digit+1];
    bit_mid   = multiplier[2*digit];
    bit_low   = (digit == 0) ? 1'b0 : multiplier[2*digit-1];
    one       = bit_mid ^ bit_low;
    two       = (bit_high & ~bit_mid & ~bit_low) | (~bit_high & bit_mid & bit_low);
    negative  = bit_high ^ negate_product;
    wide      = {multiplicand[9], multiplicand};
    magnitude = ({11{one}} & wide) | ({11{two}} & {multiplicand, 1'b0});
    row       = magnitude ^ {11{negative}};
    row[10]   = ~row[10];
    return 21'(row) << (2 * digit);
  endfunction

  function automatic logic [20:0] booth_ones(input logic [9:0] multiplier,
                                             input logic       negate_product);
    logic [20:0] ones;
    ones = '0;
    for (int digit = 0; digit < 5; digit++) begin
      ones[2*digit] = multiplier[2*digit+1] ^ negate_product;
    end
    return ones;
  endfunction

  logic [20:0] real_rows [ROWS];
  logic [20:0] imag_rows [ROWS];

  for (genvar digit = 0; digit < 5; digit++) begin : g_digit
    assign real_rows[digit]     = booth_row(chip_re, weight_re, 1'b0, digit);
    assign real_rows[digit + 5] = booth_row(chip_im, weight_im, 1'b0, digit);
    assign imag_rows[digit]     = booth_row(chip_im, weight_re, 1'b0, digit);
    assign imag_rows[digit + 5] = booth_row(chip_re, weight_im, 1'b1, digit);
  end

  assign real_rows[10] = booth_ones(chip_re, 1'b0);
  assign real_rows[11] = booth_ones(chip_im, 1'b0);
  assign imag_rows[10] = booth_ones(chip_im, 1'b0);
  assign imag_rows[11] = booth_ones(chip_re, 1'b1);

  // ===========================================================================
  // Reduction
  // ===========================================================================

  combiner_tree #(.ROWS(ROWS), .WIDTH(21)) u_real (
    .rows  (real_rows),
    .sum   (real_sum),
    .carry (real_carry)
  );

  combiner_tree #(.ROWS(ROWS), .WIDTH(21)) u_imag (
    .rows  (imag_rows),
    .sum   (imag_sum),
    .carry (imag_carry)
  );

endmodule
