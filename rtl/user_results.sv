// -----------------------------------------------------------------------------
// user_results.sv         Lane results of task_user and their rounding
// -----------------------------------------------------------------------------

module user_results
  import bfjd_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       enable,
  input  logic                       search_start,
  input  logic [2:0]                 user,
  input  logic [31:0]                beam_shift,
  input  logic [4:0]                 channel_shift,
  input  lane_result_t               lane_result [LANES],
  output logic                       busy,
  output logic                       fire,
  output logic [8*ACC_BITS-1:0]      u_re,
  output logic [8*ACC_BITS-1:0]      u_im,
  output logic [2:0]                 zero_index,
  output logic [63:0]                written,
  output logic                       write_next,
  output mem_req_t                   cov_req
);

  localparam logic [1:0] KIND_COV  = 2'd1;
  localparam logic [1:0] KIND_ITER = 2'd2;
  localparam logic [1:0] KIND_EFF  = 2'd3;

  localparam int ROWS = 8;
  localparam int LW   = (LANES > 1) ? $clog2(LANES) : 1;

  // ===========================================================================
  // Capture
  // ===========================================================================

  // Power-iteration results land in u[row]. A covariance or effective-channel
  // result waits in u[lane] until the writer has taken it.
  logic [ACC_BITS-1:0] hold_re [ROWS];
  logic [ACC_BITS-1:0] hold_im [ROWS];
  logic [7:0]          slot_tag [LANES];
  logic [LANES-1:0]    is_iter;
  logic [LANES-1:0]    is_write;
  logic [3:0]          iter_seen;
  logic [3:0]          iter_new;

  always_comb begin
    iter_new = '0;
    for (int l = 0; l < LANES; l++) begin
      is_iter[l]  = enable && lane_result[l].valid && lane_result[l].tag[7:6] == KIND_ITER;
      is_write[l] = enable && lane_result[l].valid
                    && (lane_result[l].tag[7:6] == KIND_COV || lane_result[l].tag[7:6] == KIND_EFF);
      iter_new    = iter_new + {3'd0, is_iter[l]};
    end
  end

  for (genvar x = 0; x < ROWS; x++) begin : g_hold
    localparam int ITER_LANE = x % LANES;
    localparam int ITER_SLOT = x / LANES;

    logic take_iter;
    logic take_write;

    assign take_iter = is_iter[ITER_LANE]
                       && lane_result[ITER_LANE].tag[1:0] == 2'(ITER_SLOT);

    if (x < LANES) begin : g_slot
      assign take_write = is_write[x];
    end else begin : g_none
      assign take_write = 1'b0;
    end

    always_ff @(posedge clk) begin
      if (take_write) begin
        hold_re[x] <= lane_result[x % LANES].re;
        hold_im[x] <= lane_result[x % LANES].im;
      end else if (take_iter) begin
        hold_re[x] <= lane_result[ITER_LANE].re;
        hold_im[x] <= lane_result[ITER_LANE].im;
      end
    end

    assign u_re[x*ACC_BITS +: ACC_BITS] = hold_re[x];
    assign u_im[x*ACC_BITS +: ACC_BITS] = hold_im[x];
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (is_write[l]) begin
        slot_tag[l] <= lane_result[l].tag;
      end
    end
  end

  // Eight rows complete a step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iter_seen <= '0;
      fire      <= 1'b0;
    end else if (!enable) begin
      iter_seen <= '0;
      fire      <= 1'b0;
    end else if (iter_seen + iter_new == 4'(ROWS)) begin
      iter_seen <= '0;
      fire      <= 1'b1;
    end else begin
      iter_seen <= iter_seen + iter_new;
      fire      <= 1'b0;
    end
  end

  // ===========================================================================
  // Writer selection
  // ===========================================================================

  // An off-diagonal covariance result is written twice, as R[i][j] and then
  // as its mirror R[j][i], which is the exact conjugate rounded on its own.
  logic [LANES-1:0] pending;
  logic [LANES-1:0] second;
  logic             pick_valid;
  logic [LW-1:0]    pick;
  logic [7:0]       pick_tag;
  logic [2:0]       pick_row;
  logic [2:0]       pick_col;
  logic [2:0]       pick_beam;
  logic             pick_cov;
  logic             pick_diagonal;
  logic             pick_done;
  logic [5:0]       pick_shift;

  always_comb begin
    pick_valid = 1'b0;
    pick       = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (pending[l]) begin
        pick_valid = 1'b1;
        pick       = LW'(l);
      end
    end
  end

  assign pick_tag      = slot_tag[pick];
  assign pick_cov      = pick_tag[7:6] == KIND_COV;
  assign pick_row      = pick_tag[5:3] + 3'(pick);
  assign pick_col      = pick_tag[2:0];
  assign pick_diagonal = pick_row == pick_col;
  assign pick_done     = !pick_cov || pick_diagonal || second[pick];
  assign pick_beam     = 3'(pick) + 3'(LANES) * {1'b0, pick_tag[5:4]};

  // t_b = S_G + s_b
  assign pick_shift = {1'b0, channel_shift} + {2'd0, beam_shift[4*pick_beam +: 4]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      second  <= '0;
    end else if (!enable) begin
      pending <= '0;
      second  <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (is_write[l]) begin
          pending[l] <= 1'b1;
          second[l]  <= 1'b0;
        end else if (pick_valid && LW'(l) == pick) begin
          pending[l] <= !pick_done;
          second[l]  <= !pick_done;
        end
      end
    end
  end

  // ===========================================================================
  // Stage 1: mirror or align
  // ===========================================================================

  logic               s1_valid;
  logic               s1_cov;
  logic               s1_mirror;
  logic               s1_diagonal;
  logic [2:0]         s1_row;
  logic [2:0]         s1_col;
  logic [3:0]         s1_tap;
  logic [5:0]         s1_shift;
  logic signed [31:0] s1_re;
  logic signed [31:0] s1_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= enable && pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      s1_cov      <= pick_cov;
      s1_mirror   <= second[pick];
      s1_diagonal <= pick_diagonal;
      s1_row      <= pick_cov ? (second[pick] ? pick_col : pick_row) : pick_beam;
      s1_col      <= second[pick] ? pick_row : pick_col;
      s1_tap      <= pick_tag[3:0];
      s1_shift    <= pick_shift;
      s1_re       <= hold_re[3'(pick)][31:0];
      s1_im       <= hold_im[3'(pick)][31:0];
    end
  end

  // ===========================================================================
  // Stage 2: scale to the rounding bit
  // ===========================================================================

  // y = x / 2^(s - 1), floored, so that rnd(x, s) = floor((y + 1) / 2).
  // A shift of 0 keeps x as y / 2. The mirror takes rnd(-x, 12) as
  // -floor((y + c) / 2), with c = 0 only when x is a multiple of 2^11, so
  // that the negation acts on 16 bits after the rounding.
  logic               s2_valid;
  logic               s2_cov;
  logic               s2_mirror;
  logic               s2_diagonal;
  logic [2:0]         s2_row;
  logic [2:0]         s2_col;
  logic [3:0]         s2_tap;
  logic signed [32:0] s2_re;
  logic signed [32:0] s2_im;
  logic               s2_carry;
  logic signed [32:0] s1_re_wide;
  logic signed [32:0] s1_im_wide;
  logic signed [32:0] s1_re_scaled;
  logic signed [32:0] s1_im_scaled;

  assign s1_re_wide = {s1_re[31], s1_re};
  assign s1_im_wide = {s1_im[31], s1_im};

  always_comb begin
    if (s1_cov) begin
      s1_re_scaled = s1_re_wide >>> 11;
      s1_im_scaled = s1_im_wide >>> 11;
    end else if (s1_shift == 6'd0) begin
      s1_re_scaled = s1_re_wide <<< 1;
      s1_im_scaled = s1_im_wide <<< 1;
    end else begin
      s1_re_scaled = s1_re_wide >>> (s1_shift - 6'd1);
      s1_im_scaled = s1_im_wide >>> (s1_shift - 6'd1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= enable && s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_cov      <= s1_cov;
      s2_mirror   <= s1_mirror;
      s2_diagonal <= s1_diagonal;
      s2_row      <= s1_row;
      s2_col      <= s1_col;
      s2_tap      <= s1_tap;
      s2_re       <= s1_re_scaled;
      s2_im       <= s1_im_scaled;
      s2_carry    <= !s1_mirror || s1_im[10:0] != 11'd0;
    end
  end

  // ===========================================================================
  // Stage 3: round half up and saturate
  // ===========================================================================

  // sat_n(floor((y + c) / 2)) for n = 16 (wide) or 8
  function automatic logic [15:0] round_saturate(input logic signed [32:0] y, input logic wide,
                                                 input logic c);
    logic signed [32:0] high;
    logic signed [32:0] low;
    logic signed [17:0] sum;
    logic [15:0]        limit;
    limit = wide ? 16'd32767 : 16'd127;
    high  = (wide ? 33'sd65534 : 33'sd254) - 33'(c);
    low   = (wide ? -33'sd65533 : -33'sd253) - 33'(c);
    sum   = y[17:0] + 18'(c);
    if (y >= high) begin
      round_saturate = limit;
    end else if (y <= low) begin
      round_saturate = -limit;
    end else begin
      round_saturate = 16'(sum >>> 1);
    end
  endfunction

  logic        s3_valid;
  logic        s3_cov;
  logic        s3_mirror;
  logic        s3_diagonal;
  logic [2:0]  s3_row;
  logic [2:0]  s3_col;
  logic [3:0]  s3_tap;
  logic signed [15:0] s3_re;
  logic signed [15:0] s3_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= enable && s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_cov      <= s2_cov;
      s3_mirror   <= s2_mirror;
      s3_diagonal <= s2_diagonal;
      s3_row      <= s2_row;
      s3_col      <= s2_col;
      s3_tap      <= s2_tap;
      s3_re       <= round_saturate(s2_re, s2_cov, 1'b1);
      s3_im       <= round_saturate(s2_im, s2_cov, s2_carry);
    end
  end

  // ===========================================================================
  // Stage 4: word and write request
  // ===========================================================================

  // Effective channels go two taps a word, so each even tap waits here for
  // the odd tap of its beam.
  logic [15:0] even_tap [8];
  logic        s3_write;
  logic [8:0]  s3_address;
  logic [31:0] s3_word;
  logic [15:0] s3_im_out;

  assign s3_write   = s3_valid && (s3_cov || s3_tap[0]);
  assign s3_address = s3_cov ? {user, s3_row, s3_col} : {user, s3_row, s3_tap[3:1]};
  assign s3_im_out  = s3_mirror ? -s3_im : s3_im;
  assign s3_word    = s3_cov ? {s3_im_out, s3_re} : {s3_im[7:0], s3_re[7:0], even_tap[s3_row]};

  always_ff @(posedge clk) begin
    if (s3_valid && !s3_cov && !s3_tap[0]) begin
      even_tap[s3_row] <= {s3_im[7:0], s3_re[7:0]};
    end
  end

  assign write_next = enable && s3_write;

  // R16 words already requested, so that they may be read back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
    end else if (search_start) begin
      written <= '0;
    end else if (enable && s3_valid && s3_cov) begin
      written[s3_address[5:0]] <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cov_req <= '0;
    end else if (enable && s3_write) begin
      cov_req <= '{en: 1'b1, we: 1'b1, wmask: 4'hF, addr: {2'd0, s3_address}, wdata: s3_word};
    end else begin
      cov_req <= '0;
    end
  end

  // ===========================================================================
  // Largest diagonal entry
  // ===========================================================================

  // Lowest index on a tie, whatever order the diagonal arrives in
  logic signed [15:0] best;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best       <= 16'sh8000;
      zero_index <= '0;
    end else if (search_start) begin
      best       <= 16'sh8000;
      zero_index <= '0;
    end else if (enable && s3_valid && s3_cov && s3_diagonal && !s3_mirror) begin
      if (s3_re > best || (s3_re == best && s3_row < zero_index)) begin
        best       <= s3_re;
        zero_index <= s3_row;
      end
    end
  end

  assign busy = |pending || s1_valid || s2_valid || s3_valid || cov_req.en;

endmodule
