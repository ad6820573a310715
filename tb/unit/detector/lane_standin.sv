// -----------------------------------------------------------------------------
// lane_standin.sv         Behavioural lane for the detector benches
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

  localparam int TAIL = LANE_LATENCY - CODE_LATENCY;

  logic [11:0] composite_re;
  logic [11:0] composite_im;

  code_unit composite (
    .clk          (clk),
    .taps         (taps),
    .bank         (op.code_bank),
    .n            (op.code_n),
    .composite_re (composite_re),
    .composite_im (composite_im)
  );

  // ===========================================================================
  // Operation delayed to the composite
  // ===========================================================================

  lane_op_t align [CODE_LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < CODE_LATENCY; i++) begin
        align[i] <= '0;
      end
    end else begin
      align[0] <= op;
      for (int i = 1; i < CODE_LATENCY; i++) begin
        align[i] <= align[i-1];
      end
    end
  end

  // ===========================================================================
  // Term and accumulators
  // ===========================================================================

  lane_op_t      now;
  logic signed [39:0] a_re, a_im, b_re, b_im, term_re, term_im;
  logic signed [39:0] acc_re [2];
  logic signed [39:0] acc_im [2];
  lane_result_t  tail [TAIL];

  assign now = align[CODE_LATENCY-1];

  always_comb begin
    if (now.a_code) begin
      a_re = 40'(signed'(composite_re));
      a_im = 40'(signed'(composite_im));
    end else begin
      a_re = 40'(signed'(now.a_re));
      a_im = 40'(signed'(now.a_im));
    end
    if (now.b_code) begin
      b_re = 40'(signed'(composite_re));
      b_im = 40'(signed'(composite_im));
    end else begin
      b_re = 40'(signed'(now.b_re));
      b_im = 40'(signed'(now.b_im));
    end
    if (now.scale_a) begin
      term_re = a_re <<< 15;
      term_im = a_im <<< 15;
    end else begin
      if (now.conj_a) begin
        a_im = -a_im;
      end
      term_re = a_re * b_re - a_im * b_im;
      term_im = a_re * b_im + a_im * b_re;
    end
    if (now.negate) begin
      term_re = -term_re;
      term_im = -term_im;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < TAIL; i++) begin
        tail[i] <= '0;
      end
      acc_re[0] <= '0;
      acc_re[1] <= '0;
      acc_im[0] <= '0;
      acc_im[1] <= '0;
    end else begin
      tail[0] <= '0;
      if (now.valid) begin
        logic signed [39:0] sum_re, sum_im;
        if (now.a_code && now.b_code) begin
          $error("lane: a_code and b_code both set");
        end
        sum_re = now.first ? term_re : acc_re[now.acc] + term_re;
        sum_im = now.first ? term_im : acc_im[now.acc] + term_im;
        acc_re[now.acc] <= sum_re;
        acc_im[now.acc] <= sum_im;
        if (now.last) begin
          tail[0].valid <= 1'b1;
          tail[0].acc   <= now.acc;
          tail[0].tag   <= now.tag;
          tail[0].re    <= sum_re;
          tail[0].im    <= sum_im;
        end
      end
      for (int i = 1; i < TAIL; i++) begin
        tail[i] <= tail[i-1];
      end
    end
  end

  assign result = tail[TAIL-1];

endmodule
