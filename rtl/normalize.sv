// -----------------------------------------------------------------------------
// normalize.sv            Block floating point renormalize of one vector
// -----------------------------------------------------------------------------

module normalize
  import bfjd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         valid,
  input  logic [ANTENNAS*ACC_BITS-1:0] u_re,
  input  logic [ANTENNAS*ACC_BITS-1:0] u_im,
  input  logic [2:0]                   zero_index,
  output logic                         out_valid,
  output logic [ANTENNAS*16-1:0]       v_re,
  output logic [ANTENNAS*16-1:0]       v_im,
  output logic [5:0]                   shift
);

  localparam int PARTS = 2 * ANTENNAS;

  // ===========================================================================
  // Common shift
  // ===========================================================================

  // part 2i is the real and part 2i+1 the imaginary part of value i
  logic [ACC_BITS-1:0] parts [PARTS];

  for (genvar i = 0; i < ANTENNAS; i++) begin : split
    assign parts[2*i]   = u_re[i*ACC_BITS +: ACC_BITS];
    assign parts[2*i+1] = u_im[i*ACC_BITS +: ACC_BITS];
  end

  // A bit that differs from its own sign bit in any part bounds the shift of
  // all parts, so one leading-zero count over the OR of the parts gives n.
  logic [ACC_BITS-2:0] differs;
  logic                negative;

  always_comb begin
    differs  = '0;
    negative = 1'b0;
    for (int p = 0; p < PARTS; p++) begin
      differs  = differs | (parts[p][ACC_BITS-2:0] ^ {(ACC_BITS-1){parts[p][ACC_BITS-1]}});
      negative = negative | parts[p][ACC_BITS-1];
    end
  end

  logic [5:0] amount;

  always_comb begin
    amount = 6'(ACC_BITS - 1);
    for (int k = 0; k < ACC_BITS - 1; k++) begin
      if (differs[k]) begin
        amount = 6'(ACC_BITS - 2 - k);
      end
    end
  end

  logic all_zero;

  assign all_zero = (differs == '0) && !negative;

  // ===========================================================================
  // Shifted values, or the unit vector of an all-zero input
  // ===========================================================================

  logic [ANTENNAS*16-1:0] next_re;
  logic [ANTENNAS*16-1:0] next_im;

  for (genvar i = 0; i < ANTENNAS; i++) begin : value
    logic [15:0] top_re;
    logic [15:0] top_im;

    // bits [39:24] after the shift
    assign top_re = 16'((parts[2*i] << amount) >> (ACC_BITS - 16));
    assign top_im = 16'((parts[2*i+1] << amount) >> (ACC_BITS - 16));

    assign next_re[i*16 +: 16] = all_zero ? ((zero_index == 3'(i)) ? 16'h4000 : 16'h0000) : top_re;
    assign next_im[i*16 +: 16] = all_zero ? 16'h0000 : top_im;
  end

  // ===========================================================================
  // Output register
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid;
    end
  end

  always_ff @(posedge clk) begin
    v_re  <= next_re;
    v_im  <= next_im;
    shift <= amount;
  end

endmodule
