// -----------------------------------------------------------------------------
// lane_standin.sv         Behavioural lane of the unit contract, with checks
// -----------------------------------------------------------------------------

package lane_standin_pkg;
  int hazards = 0;
endpackage

// Same name and ports as the lane, so the testbench takes either. The stand-in
// also reports a word written into a bank in the cycle of an operation that
// uses that bank or in the CODE_LATENCY - 1 cycles after it.

module lane
  import bfjd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  lane_op_t     op,
  input  tap_load_t    taps,
  output lane_result_t result
);

  typedef struct {
    logic       acc;
    logic [7:0] tag;
    longint     re;
    longint     im;
  } pending_t;

  logic [31:0] bank_words [2][9];
  longint      sum_re [2];
  longint      sum_im [2];
  longint      now;
  longint      used_until [2];
  pending_t    pending [longint];

  function automatic longint signed8(input logic [7:0] value);
    return longint'($signed(value));
  endfunction

  function automatic longint signed16(input logic [15:0] value);
    return longint'($signed(value));
  endfunction

  function automatic longint wrap(input longint value);
    longint field;
    field = value & ((longint'(1) << ACC_BITS) - 1);
    return (field >= (longint'(1) << (ACC_BITS - 1))) ? field - (longint'(1) << ACC_BITS) : field;
  endfunction

  // c[n] = sum over q of s[q] G[n - q] (specification, section 3.7)
  task automatic composite(input logic bank, input int n, output longint re, output longint im);
    re = 0;
    im = 0;
    for (int q = 0; q < 16; q++) begin
      automatic int w = n - q;
      if (w >= 0 && w < 16) begin
        automatic logic [31:0] word = bank_words[bank][w / 2];
        automatic longint g_re = signed8((w % 2 == 0) ? word[7:0] : word[23:16]);
        automatic longint g_im = signed8((w % 2 == 0) ? word[15:8] : word[31:24]);
        case (bank_words[bank][8][2*q +: 2])
          2'd0: begin re += g_re; im += g_im; end
          2'd1: begin re -= g_im; im += g_re; end
          2'd2: begin re -= g_re; im -= g_im; end
          default: begin re += g_im; im -= g_re; end
        endcase
      end
    end
  endtask

  initial begin
    now = 0;
    for (int b = 0; b < 2; b++) begin
      used_until[b] = -100;
    end
  end

  always @(posedge clk) begin
    longint c_re;
    longint c_im;
    longint a_re;
    longint a_im;
    longint b_re;
    longint b_im;
    longint t_re;
    longint t_im;

    if (op.valid) begin
      used_until[op.code_bank] = now + CODE_LATENCY - 1;
      composite(op.code_bank, int'(op.code_n), c_re, c_im);
      a_re = op.a_code ? c_re : signed16(op.a_re);
      a_im = op.a_code ? c_im : signed16(op.a_im);
      b_re = op.b_code ? c_re : signed16(op.b_re);
      b_im = op.b_code ? c_im : signed16(op.b_im);
      if (op.scale_a) begin
        t_re = a_re * 32768;
        t_im = a_im * 32768;
      end else begin
        if (op.conj_a) a_im = -a_im;
        t_re = a_re * b_re - a_im * b_im;
        t_im = a_re * b_im + a_im * b_re;
      end
      if (op.negate) begin
        t_re = -t_re;
        t_im = -t_im;
      end
      if (op.first) begin
        sum_re[op.acc] = 0;
        sum_im[op.acc] = 0;
      end
      sum_re[op.acc] = wrap(sum_re[op.acc] + t_re);
      sum_im[op.acc] = wrap(sum_im[op.acc] + t_im);
      if (op.last) begin
        pending[now + LANE_LATENCY] = '{acc: op.acc, tag: op.tag,
                                        re: sum_re[op.acc], im: sum_im[op.acc]};
      end
    end

    if (taps.load) begin
      if (now <= used_until[taps.bank]) begin
        lane_standin_pkg::hazards++;
        $display("LANE HAZARD at %0d: bank %0d index %0d written while in use until %0d",
                 now, taps.bank, taps.index, used_until[taps.bank]);
      end
      bank_words[taps.bank][taps.index] <= taps.word;
    end

    if (pending.exists(now + 1)) begin
      result.valid <= 1'b1;
      result.acc   <= pending[now + 1].acc;
      result.tag   <= pending[now + 1].tag;
      result.re    <= ACC_BITS'(pending[now + 1].re);
      result.im    <= ACC_BITS'(pending[now + 1].im);
      pending.delete(now + 1);
    end else begin
      result <= '0;
    end

    now <= now + 1;
  end

endmodule
