// -----------------------------------------------------------------------------
// pivot_multiplier.sv     Value times reciprocal pivot, rounded by 11
// -----------------------------------------------------------------------------

module pivot_multiplier (
  input  logic        clk,
  input  logic [15:0] value,
  input  logic [14:0] pivot,
  output logic [20:0] rounded
);

  localparam int DIGITS = 8;
  localparam int WIDTH  = 32;
  localparam int ROWS   = DIGITS + 2;
  localparam int SPLIT  = 4;

  // rounding constant of rnd(., 11)
  localparam logic [WIDTH-1:0] HALF = WIDTH'(1) << 10;

  logic [DIGITS-1:0]         one;
  logic [DIGITS-1:0]         two;
  logic [DIGITS-1:0]         negative;
  logic [(DIGITS+1)*WIDTH-1:0] booth_rows;
  logic [ROWS*WIDTH-1:0]     rows;
  logic [SPLIT*WIDTH-1:0]    partial;
  logic [SPLIT*WIDTH-1:0]    partial_q;
  logic [2*WIDTH-1:0]        pair;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0]          sum;
  /* verilator lint_on UNUSEDSIGNAL */

  // ===========================================================================
  // Partial products and first part of the tree
  // ===========================================================================

  booth_encoder #(
    .DIGITS (DIGITS)
  ) u_encoder (
    .multiplier (value),
    .one        (one),
    .two        (two),
    .negative   (negative)
  );

  booth_product #(
    .MULTIPLICAND_BITS (16),
    .DIGITS            (DIGITS),
    .WIDTH             (WIDTH)
  ) u_rows (
    .multiplicand ({1'b0, pivot}),
    .one          (one),
    .two          (two),
    .negative     (negative),
    .flip         (1'b0),
    .rows         (booth_rows)
  );

  assign rows = {HALF, booth_rows};

  csa_tree #(
    .OPERANDS (ROWS),
    .WIDTH    (WIDTH),
    .RESULTS  (SPLIT)
  ) u_early (
    .operands (rows),
    .lsb_bits ('0),
    .results  (partial)
  );

  always_ff @(posedge clk) begin
    partial_q <= partial;
  end

  // ===========================================================================
  // Second part of the tree and carry-propagate add
  // ===========================================================================

  csa_tree #(
    .OPERANDS (SPLIT),
    .WIDTH    (WIDTH),
    .RESULTS  (2)
  ) u_late (
    .operands (partial_q),
    .lsb_bits ('0),
    .results  (pair)
  );

  // The bits below the rounding place only feed the carry.
  assign sum = pair[0 +: WIDTH] + pair[WIDTH +: WIDTH];

  always_ff @(posedge clk) begin
    rounded <= sum[WIDTH-1:11];
  end

endmodule
