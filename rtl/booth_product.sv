// -----------------------------------------------------------------------------
// booth_product.sv        Radix-4 Booth partial products of one product
// -----------------------------------------------------------------------------

// The rows add up to multiplicand * multiplier (negated when flip is set),
// modulo 2^WIDTH. Each row carries its sign as an inverted top bit, and the
// last row holds the constant that this bias needs, so no row is sign-extended.
// That constant has no bits below MULTIPLICAND_BITS, so the last +1 can share
// its row only while 2 * DIGITS - 2 < MULTIPLICAND_BITS.

module booth_product #(
  parameter int MULTIPLICAND_BITS = 16,
  parameter int DIGITS            = 8,
  parameter int WIDTH             = 33
) (
  input  logic [MULTIPLICAND_BITS-1:0]  multiplicand,
  input  logic [DIGITS-1:0]             one,
  input  logic [DIGITS-1:0]             two,
  input  logic [DIGITS-1:0]             negative,
  input  logic                          flip,
  output logic [(DIGITS+1)*WIDTH-1:0]   rows
);

  localparam int ROW_BITS = MULTIPLICAND_BITS + 1;

  // ===========================================================================
  // Bias of the inverted sign bits
  // ===========================================================================

  function automatic logic [WIDTH-1:0] bias_correction();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      total = total - (WIDTH'(1) << (MULTIPLICAND_BITS + 2 * i));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] CORRECTION = bias_correction();

  // ===========================================================================
  // Rows
  // ===========================================================================

  logic [ROW_BITS-1:0] single;
  logic [ROW_BITS-1:0] double;
  logic [DIGITS-1:0]   subtract;

  assign single   = {multiplicand[MULTIPLICAND_BITS-1], multiplicand};
  assign double   = {multiplicand, 1'b0};
  assign subtract = negative ^ {DIGITS{flip}};

  for (genvar i = 0; i < DIGITS; i++) begin : digit
    logic [ROW_BITS-1:0] selected;
    logic [ROW_BITS-1:0] signed_row;
    logic [ROW_BITS-1:0] biased;
    logic [WIDTH-1:0]    placed;

    assign selected   = ({ROW_BITS{one[i]}} & single) | ({ROW_BITS{two[i]}} & double);
    assign signed_row = selected ^ {ROW_BITS{subtract[i]}};
    assign biased     = {~signed_row[ROW_BITS-1], signed_row[ROW_BITS-2:0]};
    assign placed     = WIDTH'(biased) << (2 * i);

    // The +1 of a subtracted row sits two places below the next row, where
    // that row has no bits of its own.
    if (i == 0) begin : first
      assign rows[0 +: WIDTH] = placed;
    end else begin : later
      assign rows[i*WIDTH +: WIDTH] = placed | (WIDTH'(subtract[i-1]) << (2 * i - 2));
    end
  end

  assign rows[DIGITS*WIDTH +: WIDTH] = CORRECTION | (WIDTH'(subtract[DIGITS-1]) << (2 * DIGITS - 2));

endmodule
