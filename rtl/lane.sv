// -----------------------------------------------------------------------------
// lane.sv                 Complex multiply-accumulate lane
// -----------------------------------------------------------------------------

module lane
  import bfjd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  lane_op_t     op,
  input  tap_load_t    taps,
  output lane_result_t result
);

  localparam int DIGITS    = 8;
  localparam int TERM_BITS = 33;
  localparam int ROWS      = 2 * (DIGITS + 1);

  // words left after the first stage's part of the tree
  localparam int SPLIT = 4;

  // stages between the input register and the composite
  localparam int ALIGN = CODE_LATENCY - 1;

  typedef struct packed {
    logic       first;
    logic       last;
    logic       acc;
    logic [7:0] tag;
  } control_t;

  // ===========================================================================
  // Code unit
  // ===========================================================================

  logic [11:0] composite_re;
  logic [11:0] composite_im;

  code_unit u_code_unit (
    .clk          (clk),
    .taps         (taps),
    .bank         (op.code_bank),
    .n            (op.code_n),
    .composite_re (composite_re),
    .composite_im (composite_im)
  );

  // ===========================================================================
  // Input register
  // ===========================================================================

  logic        valid_in;
  control_t    control_in;
  logic        conj_q;
  logic        negate_q;
  logic        a_code_q;
  logic        b_code_q;
  logic        scale_q;
  logic [31:0] a_q;
  logic [31:0] b_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_in <= 1'b0;
    end else begin
      valid_in <= op.valid;
    end
  end

  always_ff @(posedge clk) begin
    control_in <= '{first: op.first, last: op.last, acc: op.acc, tag: op.tag};
    conj_q     <= op.conj_a;
    negate_q   <= op.negate;
    a_code_q   <= op.a_code;
    b_code_q   <= op.b_code;
    scale_q    <= op.scale_a;
    a_q        <= {op.a_im, op.a_re};
    b_q        <= {op.b_im, op.b_re};
  end

  // ===========================================================================
  // Operand roles and product signs
  // ===========================================================================

  // The composite always takes the multiplicand side, so the other operand can
  // be Booth-encoded while the code unit works. A scaled term is formed as
  // -(A * -2^15), with -2^15 as the real multiplier.
  logic        swap;
  logic        conj_used;
  logic        flip;
  logic        x_code;
  logic [31:0] multiplier;
  logic [3:0]  flips;

  assign swap       = b_code_q & ~scale_q;
  assign conj_used  = conj_q & ~scale_q;
  assign flip       = negate_q ^ scale_q;
  assign x_code     = a_code_q | swap;
  assign multiplier = scale_q ? {16'h0000, 16'h8000} : (swap ? a_q : b_q);

  // re = Xr*Yr - Xi*Yi, im = Xr*Yi + Xi*Yr, with the conjugate of A turning
  // the sign of the product that holds its imaginary part
  assign flips[0] = flip;
  assign flips[1] = flip ^ ~conj_used;
  assign flips[2] = swap ? flip ^ conj_used : flip;
  assign flips[3] = swap ? flip : flip ^ conj_used;

  // ===========================================================================
  // Alignment with the code unit
  // ===========================================================================

  // The multiplier is Booth-encoded one stage before the composite arrives.
  logic        valid_align      [ALIGN];
  control_t    control_align    [ALIGN];
  logic [31:0] operand_align    [ALIGN];
  logic        x_code_align     [ALIGN];
  logic [3:0]  flips_align      [ALIGN];
  logic [31:0] multiplier_align [ALIGN-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < ALIGN; s++) begin
        valid_align[s] <= 1'b0;
      end
    end else begin
      valid_align[0] <= valid_in;
      for (int s = 1; s < ALIGN; s++) begin
        valid_align[s] <= valid_align[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    control_align[0]    <= control_in;
    operand_align[0]    <= a_q;
    x_code_align[0]     <= x_code;
    flips_align[0]      <= flips;
    multiplier_align[0] <= multiplier;
    for (int s = 1; s < ALIGN; s++) begin
      control_align[s] <= control_align[s-1];
      operand_align[s] <= operand_align[s-1];
      x_code_align[s]  <= x_code_align[s-1];
      flips_align[s]   <= flips_align[s-1];
    end
    for (int s = 1; s < ALIGN - 1; s++) begin
      multiplier_align[s] <= multiplier_align[s-1];
    end
  end

  // ===========================================================================
  // Booth digits of the multiplier
  // ===========================================================================

  logic [DIGITS-1:0] re_one;
  logic [DIGITS-1:0] re_two;
  logic [DIGITS-1:0] re_negative;
  logic [DIGITS-1:0] im_one;
  logic [DIGITS-1:0] im_two;
  logic [DIGITS-1:0] im_negative;

  booth_encoder #(
    .DIGITS     (DIGITS)
  ) u_real_digits (
    .multiplier (multiplier_align[ALIGN-2][15:0]),
    .one        (re_one),
    .two        (re_two),
    .negative   (re_negative)
  );

  booth_encoder #(
    .DIGITS     (DIGITS)
  ) u_imaginary_digits (
    .multiplier (multiplier_align[ALIGN-2][31:16]),
    .one        (im_one),
    .two        (im_two),
    .negative   (im_negative)
  );

  logic [DIGITS-1:0] y_re_one;
  logic [DIGITS-1:0] y_re_two;
  logic [DIGITS-1:0] y_re_negative;
  logic [DIGITS-1:0] y_im_one;
  logic [DIGITS-1:0] y_im_two;
  logic [DIGITS-1:0] y_im_negative;

  always_ff @(posedge clk) begin
    y_re_one      <= re_one;
    y_re_two      <= re_two;
    y_re_negative <= re_negative;
    y_im_one      <= im_one;
    y_im_two      <= im_two;
    y_im_negative <= im_negative;
  end

  // ===========================================================================
  // Partial products and first part of the trees
  // ===========================================================================

  logic [15:0] x_re;
  logic [15:0] x_im;

  assign x_re = x_code_align[ALIGN-1] ? {{4{composite_re[11]}}, composite_re} : operand_align[ALIGN-1][15:0];
  assign x_im = x_code_align[ALIGN-1] ? {{4{composite_im[11]}}, composite_im} : operand_align[ALIGN-1][31:16];

  logic [ROWS*TERM_BITS-1:0] re_rows;
  logic [ROWS*TERM_BITS-1:0] im_rows;

  booth_product #(
    .MULTIPLICAND_BITS (16),
    .DIGITS            (DIGITS),
    .WIDTH             (TERM_BITS)
  ) u_product_rr (
    .multiplicand      (x_re),
    .one               (y_re_one),
    .two               (y_re_two),
    .negative          (y_re_negative),
    .flip              (flips_align[ALIGN-1][0]),
    .rows              (re_rows[0 +: ROWS/2*TERM_BITS])
  );

  booth_product #(
    .MULTIPLICAND_BITS (16),
    .DIGITS            (DIGITS),
    .WIDTH             (TERM_BITS)
  ) u_product_ii (
    .multiplicand      (x_im),
    .one               (y_im_one),
    .two               (y_im_two),
    .negative          (y_im_negative),
    .flip              (flips_align[ALIGN-1][1]),
    .rows              (re_rows[ROWS/2*TERM_BITS +: ROWS/2*TERM_BITS])
  );

  booth_product #(
    .MULTIPLICAND_BITS (16),
    .DIGITS            (DIGITS),
    .WIDTH             (TERM_BITS)
  ) u_product_ri (
    .multiplicand      (x_re),
    .one               (y_im_one),
    .two               (y_im_two),
    .negative          (y_im_negative),
    .flip              (flips_align[ALIGN-1][2]),
    .rows              (im_rows[0 +: ROWS/2*TERM_BITS])
  );

  booth_product #(
    .MULTIPLICAND_BITS (16),
    .DIGITS            (DIGITS),
    .WIDTH             (TERM_BITS)
  ) u_product_ir (
    .multiplicand      (x_im),
    .one               (y_re_one),
    .two               (y_re_two),
    .negative          (y_re_negative),
    .flip              (flips_align[ALIGN-1][3]),
    .rows              (im_rows[ROWS/2*TERM_BITS +: ROWS/2*TERM_BITS])
  );

  logic [SPLIT*TERM_BITS-1:0] re_partial;
  logic [SPLIT*TERM_BITS-1:0] im_partial;

  csa_tree #(
    .OPERANDS (ROWS),
    .WIDTH    (TERM_BITS),
    .RESULTS  (SPLIT)
  ) u_re_early (
    .operands (re_rows),
    .lsb_bits ('0),
    .results  (re_partial)
  );

  csa_tree #(
    .OPERANDS (ROWS),
    .WIDTH    (TERM_BITS),
    .RESULTS  (SPLIT)
  ) u_im_early (
    .operands (im_rows),
    .lsb_bits ('0),
    .results  (im_partial)
  );

  logic                       valid_tree;
  control_t                   control_tree;
  logic [SPLIT*TERM_BITS-1:0] re_partial_q;
  logic [SPLIT*TERM_BITS-1:0] im_partial_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_tree <= 1'b0;
    end else begin
      valid_tree <= valid_align[ALIGN-1];
    end
  end

  always_ff @(posedge clk) begin
    control_tree <= control_align[ALIGN-1];
    re_partial_q <= re_partial;
    im_partial_q <= im_partial;
  end

  // ===========================================================================
  // Second part of the trees and carry-propagate add
  // ===========================================================================

  logic [2*TERM_BITS-1:0] re_pair;
  logic [2*TERM_BITS-1:0] im_pair;

  csa_tree #(
    .OPERANDS (SPLIT),
    .WIDTH    (TERM_BITS),
    .RESULTS  (2)
  ) u_re_late (
    .operands (re_partial_q),
    .lsb_bits ('0),
    .results  (re_pair)
  );

  csa_tree #(
    .OPERANDS (SPLIT),
    .WIDTH    (TERM_BITS),
    .RESULTS  (2)
  ) u_im_late (
    .operands (im_partial_q),
    .lsb_bits ('0),
    .results  (im_pair)
  );

  logic                 valid_term;
  control_t             control_term;
  logic [TERM_BITS-1:0] term_re;
  logic [TERM_BITS-1:0] term_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_term <= 1'b0;
    end else begin
      valid_term <= valid_tree;
    end
  end

  always_ff @(posedge clk) begin
    control_term <= control_tree;
    term_re      <= re_pair[0 +: TERM_BITS] + re_pair[TERM_BITS +: TERM_BITS];
    term_im      <= im_pair[0 +: TERM_BITS] + im_pair[TERM_BITS +: TERM_BITS];
  end

  // ===========================================================================
  // Accumulators
  // ===========================================================================

  logic [ACC_BITS-1:0] accumulator_re [2];
  logic [ACC_BITS-1:0] accumulator_im [2];
  logic [ACC_BITS-1:0] base_re;
  logic [ACC_BITS-1:0] base_im;
  logic [ACC_BITS-1:0] total_re;
  logic [ACC_BITS-1:0] total_im;

  // The first term of a sum adds to zero, so one adder serves both cases.
  assign base_re  = control_term.first ? '0 : accumulator_re[control_term.acc];
  assign base_im  = control_term.first ? '0 : accumulator_im[control_term.acc];
  assign total_re = base_re + ACC_BITS'(signed'(term_re));
  assign total_im = base_im + ACC_BITS'(signed'(term_im));

  always_ff @(posedge clk) begin
    if (valid_term) begin
      accumulator_re[control_term.acc] <= total_re;
      accumulator_im[control_term.acc] <= total_im;
    end
  end

  // ===========================================================================
  // Result
  // ===========================================================================

  logic                result_valid;
  logic                result_acc;
  logic [7:0]          result_tag;
  logic [ACC_BITS-1:0] result_re;
  logic [ACC_BITS-1:0] result_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= valid_term & control_term.last;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_term && control_term.last) begin
      result_acc <= control_term.acc;
      result_tag <= control_term.tag;
      result_re  <= total_re;
      result_im  <= total_im;
    end
  end

  assign result = '{valid: result_valid, acc: result_acc, tag: result_tag, re: result_re, im: result_im};

endmodule
