// -----------------------------------------------------------------------------
// lane.sv                 Behavioural lane for the task_user unit bench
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

  // ===========================================================================
  // Code unit
  // ===========================================================================

  logic [31:0] bank_word [2][9];

  always_ff @(posedge clk) begin
    if (taps.load) begin
      bank_word[taps.bank][taps.index] <= taps.word;
    end
  end

  function automatic void composite(input logic bank, input logic [4:0] n,
                                    output longint re, output longint im);
    longint tap_re;
    longint tap_im;
    logic [31:0] code;
    logic [15:0] pair;
    re   = 0;
    im   = 0;
    code = bank_word[bank][8];
    for (int q = 0; q < 16; q++) begin
      if (int'(n) - q >= 0 && int'(n) - q <= 15) begin
        pair   = bank_word[bank][(int'(n) - q) / 2][16 * ((int'(n) - q) % 2) +: 16];
        tap_re = longint'($signed(pair[7:0]));
        tap_im = longint'($signed(pair[15:8]));
        case (code[2 * q +: 2])
          2'd0: begin re += tap_re; im += tap_im; end
          2'd1: begin re -= tap_im; im += tap_re; end
          2'd2: begin re -= tap_re; im -= tap_im; end
          default: begin re += tap_im; im -= tap_re; end
        endcase
      end
    end
  endfunction

  // ===========================================================================
  // Multiply-accumulate
  // ===========================================================================

  longint       acc_re [2];
  longint       acc_im [2];
  lane_result_t pipe [LANE_LATENCY];

  function automatic longint wrap(input longint x);
    logic [ACC_BITS-1:0] bits;
    bits = ACC_BITS'(x);
    return longint'($signed(bits));
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    longint a_re;
    longint a_im;
    longint b_re;
    longint b_im;
    longint c_re;
    longint c_im;
    longint t_re;
    longint t_im;
    longint s_re;
    longint s_im;
    if (!rst_n) begin
      for (int i = 0; i < LANE_LATENCY; i++) begin
        pipe[i] <= '0;
      end
    end else begin
      pipe[0] <= '0;
      if (op.valid) begin
        composite(op.code_bank, op.code_n, c_re, c_im);
        a_re = op.a_code ? c_re : longint'($signed(op.a_re));
        a_im = op.a_code ? c_im : longint'($signed(op.a_im));
        b_re = op.b_code ? c_re : longint'($signed(op.b_re));
        b_im = op.b_code ? c_im : longint'($signed(op.b_im));
        if (op.scale_a) begin
          t_re = a_re * 32768;
          t_im = a_im * 32768;
        end else begin
          if (op.conj_a) begin
            a_im = -a_im;
          end
          t_re = a_re * b_re - a_im * b_im;
          t_im = a_re * b_im + a_im * b_re;
        end
        if (op.negate) begin
          t_re = -t_re;
          t_im = -t_im;
        end
        s_re = wrap(op.first ? t_re : acc_re[op.acc] + t_re);
        s_im = wrap(op.first ? t_im : acc_im[op.acc] + t_im);
        acc_re[op.acc] <= s_re;
        acc_im[op.acc] <= s_im;
        if (op.last) begin
          pipe[0] <= '{valid: 1'b1, acc: op.acc, tag: op.tag,
                       re: ACC_BITS'(s_re), im: ACC_BITS'(s_im)};
        end
      end
      for (int i = 1; i < LANE_LATENCY; i++) begin
        pipe[i] <= pipe[i - 1];
      end
    end
  end

  assign result = pipe[LANE_LATENCY - 1];

endmodule
