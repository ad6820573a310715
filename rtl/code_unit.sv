// -----------------------------------------------------------------------------
// code_unit.sv            Composite response, one tap a cycle
// -----------------------------------------------------------------------------

module code_unit
  import bfjd_pkg::*;
(
  input  logic        clk,
  input  tap_load_t   taps,
  input  logic        bank,
  input  logic [4:0]  n,
  output logic [11:0] composite_re,
  output logic [11:0] composite_im
);

  localparam int TAP_BITS = 8;
  localparam int SUM_BITS = 12;
  localparam int ROWS     = TAPS + 1;

  // words left after the first stage's part of the tree
  localparam int SPLIT       = 6;
  localparam int EARLY_UNITS = ROWS - SPLIT;
  localparam int LATE_UNITS  = SPLIT - 2;

  // ===========================================================================
  // Resident taps and codes, two banks
  // ===========================================================================

  logic [31:0] tap_words [2][TAPS/2];
  logic [31:0] codes     [2];

  // A load is seen by every code_n presented in the same cycle or later.
  always_ff @(posedge clk) begin
    if (taps.load && taps.index < 4'd8) begin
      tap_words[taps.bank][taps.index[2:0]] <= taps.word;
    end
    if (taps.load && taps.index == 4'd8) begin
      codes[taps.bank] <= taps.word;
    end
  end

  // ===========================================================================
  // Input register
  // ===========================================================================

  logic [4:0] n_q;
  logic       bank_q;

  always_ff @(posedge clk) begin
    n_q    <= n;
    bank_q <= bank;
  end

  // ===========================================================================
  // Code chip of every tap, s[n - w]
  // ===========================================================================

  logic [31:0]       code;
  logic [TAPS-1:0]   code_low;
  logic [TAPS-1:0]   code_high;
  logic [TAPS-1:0]   window_low;
  logic [TAPS-1:0]   window_high;
  logic [TAPS-1:0]   in_window;
  logic [TAPS-1:0]   chip_low;
  logic [TAPS-1:0]   chip_high;

  assign code = codes[bank_q];

  for (genvar q = 0; q < TAPS; q++) begin : chip_bits
    assign code_low[q]  = code[2*q];
    assign code_high[q] = code[2*q+1];
  end

  // Chip q sits at place q + 15 of a zero-padded window that moves down by n,
  // so place 15 - w then holds chip n - w.
  assign window_low  = TAPS'({17'b0, code_low, 15'b0} >> n_q);
  assign window_high = TAPS'({17'b0, code_high, 15'b0} >> n_q);

  for (genvar w = 0; w < TAPS; w++) begin : chip_select
    assign in_window[w]    = (6'(n_q) - 6'(w)) < 6'd16;
    assign chip_low[w]  = window_low[15-w];
    assign chip_high[w] = window_high[15-w];
  end

  // ===========================================================================
  // Sign and swap of every tap
  // ===========================================================================

  // Terms are added as one's complements with their top bit inverted. The
  // inversion adds 128 a term, which the constant 2^11 takes back modulo 2^12,
  // and the +1 of each negated term goes into a free carry place of the tree.
  logic [ROWS*SUM_BITS-1:0] re_rows;
  logic [ROWS*SUM_BITS-1:0] im_rows;
  logic [TAPS-1:0]          re_negative;
  logic [TAPS-1:0]          im_negative;

  for (genvar w = 0; w < TAPS; w++) begin : term
    logic [15:0]         value;
    logic [TAP_BITS-1:0] tap_re;
    logic [TAP_BITS-1:0] tap_im;
    logic [TAP_BITS-1:0] re_source;
    logic [TAP_BITS-1:0] im_source;
    logic [TAP_BITS-1:0] re_term;
    logic [TAP_BITS-1:0] im_term;

    assign value  = tap_words[bank_q][w/2][16*(w%2) +: 16];
    assign tap_re = value[7:0];
    assign tap_im = value[15:8];

    // Chips +j and -j swap the parts, chips -1 and +j negate the real part.
    // Outside the window the padding reads as chip +1, which negates nothing.
    assign re_source      = chip_low[w] ? tap_im : tap_re;
    assign im_source      = chip_low[w] ? tap_re : tap_im;
    assign re_negative[w] = chip_high[w] ^ chip_low[w];
    assign im_negative[w] = chip_high[w];
    assign re_term        = {TAP_BITS{in_window[w]}} & (re_source ^ {TAP_BITS{re_negative[w]}});
    assign im_term        = {TAP_BITS{in_window[w]}} & (im_source ^ {TAP_BITS{im_negative[w]}});

    assign re_rows[w*SUM_BITS +: SUM_BITS] = {4'b0, ~re_term[TAP_BITS-1], re_term[TAP_BITS-2:0]};
    assign im_rows[w*SUM_BITS +: SUM_BITS] = {4'b0, ~im_term[TAP_BITS-1], im_term[TAP_BITS-2:0]};
  end

  assign re_rows[TAPS*SUM_BITS +: SUM_BITS] = {1'b1, 10'b0, re_negative[0]};
  assign im_rows[TAPS*SUM_BITS +: SUM_BITS] = {1'b1, 10'b0, im_negative[0]};

  // ===========================================================================
  // First part of the trees
  // ===========================================================================

  logic [SPLIT*SUM_BITS-1:0] re_partial;
  logic [SPLIT*SUM_BITS-1:0] im_partial;

  csa_tree #(
    .OPERANDS (ROWS),
    .WIDTH    (SUM_BITS),
    .RESULTS  (SPLIT)
  ) u_re_early (
    .operands (re_rows),
    .lsb_bits (re_negative[EARLY_UNITS:1]),
    .results  (re_partial)
  );

  csa_tree #(
    .OPERANDS (ROWS),
    .WIDTH    (SUM_BITS),
    .RESULTS  (SPLIT)
  ) u_im_early (
    .operands (im_rows),
    .lsb_bits (im_negative[EARLY_UNITS:1]),
    .results  (im_partial)
  );

  logic [SPLIT*SUM_BITS-1:0] re_partial_q;
  logic [SPLIT*SUM_BITS-1:0] im_partial_q;
  logic [LATE_UNITS-1:0]     re_late_q;
  logic [LATE_UNITS-1:0]     im_late_q;

  always_ff @(posedge clk) begin
    re_partial_q <= re_partial;
    im_partial_q <= im_partial;
    re_late_q    <= re_negative[TAPS-1:EARLY_UNITS+1];
    im_late_q    <= im_negative[TAPS-1:EARLY_UNITS+1];
  end

  // ===========================================================================
  // Second part of the trees and carry-propagate add
  // ===========================================================================

  logic [2*SUM_BITS-1:0] re_pair;
  logic [2*SUM_BITS-1:0] im_pair;

  csa_tree #(
    .OPERANDS (SPLIT),
    .WIDTH    (SUM_BITS),
    .RESULTS  (2)
  ) u_re_late (
    .operands (re_partial_q),
    .lsb_bits (re_late_q),
    .results  (re_pair)
  );

  csa_tree #(
    .OPERANDS (SPLIT),
    .WIDTH    (SUM_BITS),
    .RESULTS  (2)
  ) u_im_late (
    .operands (im_partial_q),
    .lsb_bits (im_late_q),
    .results  (im_pair)
  );

  always_ff @(posedge clk) begin
    composite_re <= re_pair[0 +: SUM_BITS] + re_pair[SUM_BITS +: SUM_BITS];
    composite_im <= im_pair[0 +: SUM_BITS] + im_pair[SUM_BITS +: SUM_BITS];
  end

endmodule
