// -----------------------------------------------------------------------------
// pivot.sv                Reciprocal square root of a Cholesky pivot
// -----------------------------------------------------------------------------

// The Newton step is Y1 = Y0 + floor(-Y0 * delta / 2^15) with
// delta = floor(S * M16 / 2^16) - 2^14, the same value as the specification's
// form. delta lies in [-497, 495] and Y1 in [16384, 32757] for every M16, as
// an exhaustive sweep shows, which sets the widths below and lets a left shift
// of Y1 saturate without looking at it.

module pivot (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [39:0] d,
  output logic        out_valid,
  output logic [15:0] r
);

  localparam int PAIRS         = 20;
  localparam int PRODUCT_BITS  = 26;
  localparam int NEWTON_BITS   = 30;
  localparam int F_DIGITS      = 6;
  localparam int DELTA_DIGITS  = 5;

  // ===========================================================================
  // Stage 1: even normalize, m = d * 4^-q with its top bit at 29 or 28
  // ===========================================================================

  logic [PAIRS-1:0] pair_set;
  logic [4:0]       zero_pairs;
  logic [15:0]      m16;
  logic             not_positive;

  for (genvar k = 0; k < PAIRS; k++) begin : pair
    assign pair_set[k] = d[2*k+1] | d[2*k];
  end

  always_comb begin
    zero_pairs = 5'(PAIRS);
    for (int k = 0; k < PAIRS; k++) begin
      if (pair_set[k]) begin
        zero_pairs = 5'(PAIRS - 1 - k);
      end
    end
  end

  // q = 5 - zero_pairs, and M16 = floor(m / 2^14) is the top of the aligned word
  assign m16          = 16'((d << (2 * zero_pairs)) >> 24);
  assign not_positive = d[39] || (d == '0);

  logic [4:0]  zero_pairs_1;
  logic        not_positive_1;
  logic [15:0] m16_1;
  logic        valid_1;

  always_ff @(posedge clk) begin
    zero_pairs_1   <= zero_pairs;
    not_positive_1 <= not_positive;
    m16_1          <= m16;
  end

  // ===========================================================================
  // Stage 2: seed, and S * M16 as S * i * 2^10 + S * f in carry-save form
  // ===========================================================================

  logic [14:0] seed;
  logic [15:0] square;
  logic [15:0] square_index;

  pivot_seed u_seed (
    .index        (m16_1[15:10]),
    .seed         (seed),
    .square       (square),
    .square_index (square_index)
  );

  logic [F_DIGITS-1:0] f_one;
  logic [F_DIGITS-1:0] f_two;
  logic [F_DIGITS-1:0] f_negative;

  booth_encoder #(
    .DIGITS     (F_DIGITS)
  ) u_f_digits (
    .multiplier ({2'b00, m16_1[9:0]}),
    .one        (f_one),
    .two        (f_two),
    .negative   (f_negative)
  );

  // S * M16 - 2^30 has 26 bits, and 2^30 vanishes modulo 2^26.
  logic [(F_DIGITS+2)*PRODUCT_BITS-1:0] product_rows;
  logic [2*PRODUCT_BITS-1:0]            product_pair;

  booth_product #(
    .MULTIPLICAND_BITS (17),
    .DIGITS            (F_DIGITS),
    .WIDTH             (PRODUCT_BITS)
  ) u_square_times_f (
    .multiplicand      ({1'b0, square}),
    .one               (f_one),
    .two               (f_two),
    .negative          (f_negative),
    .flip              (1'b0),
    .rows              (product_rows[0 +: (F_DIGITS+1)*PRODUCT_BITS])
  );

  assign product_rows[(F_DIGITS+1)*PRODUCT_BITS +: PRODUCT_BITS] = {square_index, 10'b0};

  csa_tree #(
    .OPERANDS (F_DIGITS + 2),
    .WIDTH    (PRODUCT_BITS),
    .RESULTS  (2)
  ) u_product_tree (
    .operands (product_rows),
    .lsb_bits ('0),
    .results  (product_pair)
  );

  logic [4:0]                zero_pairs_2;
  logic                      not_positive_2;
  logic [14:0]               seed_2;
  logic [2*PRODUCT_BITS-1:0] product_pair_2;
  logic                      valid_2;

  always_ff @(posedge clk) begin
    zero_pairs_2   <= zero_pairs_1;
    not_positive_2 <= not_positive_1;
    seed_2         <= seed;
    product_pair_2 <= product_pair;
  end

  // ===========================================================================
  // Stage 3: delta and its Booth digits
  // ===========================================================================

  logic [9:0] delta;

  assign delta = 10'((product_pair_2[0 +: PRODUCT_BITS] + product_pair_2[PRODUCT_BITS +: PRODUCT_BITS]) >> 16);

  logic [DELTA_DIGITS-1:0] delta_one;
  logic [DELTA_DIGITS-1:0] delta_two;
  logic [DELTA_DIGITS-1:0] delta_negative;

  booth_encoder #(
    .DIGITS     (DELTA_DIGITS)
  ) u_delta_digits (
    .multiplier (delta),
    .one        (delta_one),
    .two        (delta_two),
    .negative   (delta_negative)
  );

  logic [4:0]              zero_pairs_3;
  logic                    not_positive_3;
  logic [14:0]             seed_3;
  logic [DELTA_DIGITS-1:0] one_3;
  logic [DELTA_DIGITS-1:0] two_3;
  logic [DELTA_DIGITS-1:0] negative_3;
  logic                    valid_3;

  always_ff @(posedge clk) begin
    zero_pairs_3   <= zero_pairs_2;
    not_positive_3 <= not_positive_2;
    seed_3         <= seed_2;
    one_3          <= delta_one;
    two_3          <= delta_two;
    negative_3     <= delta_negative;
  end

  // ===========================================================================
  // Stage 4: Y0 * 2^15 - Y0 * delta in carry-save form
  // ===========================================================================

  logic [(DELTA_DIGITS+2)*NEWTON_BITS-1:0] newton_rows;
  logic [2*NEWTON_BITS-1:0]                newton_pair;

  booth_product #(
    .MULTIPLICAND_BITS (16),
    .DIGITS            (DELTA_DIGITS),
    .WIDTH             (NEWTON_BITS)
  ) u_seed_times_delta (
    .multiplicand      ({1'b0, seed_3}),
    .one               (one_3),
    .two               (two_3),
    .negative          (negative_3),
    .flip              (1'b1),
    .rows              (newton_rows[0 +: (DELTA_DIGITS+1)*NEWTON_BITS])
  );

  assign newton_rows[(DELTA_DIGITS+1)*NEWTON_BITS +: NEWTON_BITS] = {seed_3, 15'b0};

  csa_tree #(
    .OPERANDS (DELTA_DIGITS + 2),
    .WIDTH    (NEWTON_BITS),
    .RESULTS  (2)
  ) u_newton_tree (
    .operands (newton_rows),
    .lsb_bits ('0),
    .results  (newton_pair)
  );

  logic [4:0]               zero_pairs_4;
  logic                     not_positive_4;
  logic [2*NEWTON_BITS-1:0] newton_pair_4;
  logic                     valid_4;

  always_ff @(posedge clk) begin
    zero_pairs_4   <= zero_pairs_3;
    not_positive_4 <= not_positive_3;
    newton_pair_4  <= newton_pair;
  end

  // ===========================================================================
  // Stage 5: Y1, scaled by 2^-(q+3) and limited
  // ===========================================================================

  logic [14:0] y1;
  logic [15:0] reciprocal;

  assign y1 = 15'((newton_pair_4[0 +: NEWTON_BITS] + newton_pair_4[NEWTON_BITS +: NEWTON_BITS]) >> 15);

  // q + 3 = 8 - zero_pairs; every left shift takes Y1 past 32,767
  always_comb begin
    if (not_positive_4) begin
      reciprocal = '0;
    end else if (zero_pairs_4 > 5'd8) begin
      reciprocal = 16'd32767;
    end else begin
      reciprocal = 16'(y1 >> (5'd8 - zero_pairs_4));
    end
  end

  always_ff @(posedge clk) begin
    r <= reciprocal;
  end

  // ===========================================================================
  // Valid
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1   <= 1'b0;
      valid_2   <= 1'b0;
      valid_3   <= 1'b0;
      valid_4   <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_1   <= in_valid;
      valid_2   <= valid_1;
      valid_3   <= valid_2;
      valid_4   <= valid_3;
      out_valid <= valid_4;
    end
  end

endmodule
