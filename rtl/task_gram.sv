// -----------------------------------------------------------------------------
// task_gram.sv            Gram blocks T0, T0L, T1 and block exponent
// -----------------------------------------------------------------------------

module task_gram
  import bfjd_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          start,
  // the user count and codes are read
  /* verilator lint_off UNUSEDSIGNAL */
  input  slot_config_t  cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          busy,
  output logic          done,
  output logic [3:0]    exponent,

  output lane_op_t      lane_op     [LANES],
  input  lane_result_t  lane_result [LANES],
  output tap_load_t     lane_taps   [LANES],

  output mem_req_t      cov_req,
  input  logic [31:0]   cov_rdata,
  output mem_req_t      chol_req,
  input  logic [31:0]   chol_rdata,

  // Spare data-field words 0 ... 127
  output mem_req_t      spare_req,
  input  logic          spare_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]   spare_rdata,
  input  logic          spare_rvalid
  /* verilator lint_on UNUSEDSIGNAL */
);

  // 31 T0 terms and 15 T1 terms of one row user, column group and beam
  localparam int STEP       = 46;
  localparam int LOAD_SLOTS = 8 * (LANES + 1);
  localparam int READ_DELAY = MEM_READ_LATENCY + 1;
  localparam int ALIGN      = CODE_LATENCY + 1;
  localparam int JOBS       = 3 * LANES;
  localparam int FIX_WRITE  = READ_DELAY + 2;
  localparam int LANE_BITS  = (LANES > 4) ? 3 : 2;

  localparam logic [10:0] BASE_T0         = 11'd176;
  localparam logic [10:0] BASE_T1         = 11'd212;
  localparam logic [10:0] SCRATCH_T0      = 11'd276;
  localparam logic [10:0] SCRATCH_T0L     = 11'd348;
  localparam logic [10:0] SCRATCH_T1      = 11'd420;

  // result kinds in the tag
  localparam logic [1:0] KIND_LOW  = 2'd1;
  localparam logic [1:0] KIND_FULL = 2'd2;
  localparam logic [1:0] KIND_T1   = 2'd3;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_PASSES,
    STATE_DRAIN,
    STATE_FIXUP,
    STATE_FINISH
  } state_t;

  // a row user and column group over the eight beams
  typedef struct packed {
    logic       valid;
    logic       late;
    logic [2:0] row;
    logic       group;
    logic [2:0] beam;
  } cursor_t;

  typedef struct packed {
    logic       valid;
    logic       t1;
    logic [4:0] n;
    logic       bank;
    logic       first;
    logic       last;
    logic [1:0] kind;
    logic       first_beam;
    logic       last_beam;
    logic [2:0] row;
    logic       group;
  } issue_t;

  typedef struct packed {
    logic       valid;
    logic       row_unit;
    logic [2:0] lane;
    logic [3:0] index;
    logic       bank;
    logic       code_slot;
  } load_t;

  // ===========================================================================
  // Helpers
  // ===========================================================================

  function automatic logic group_of(input logic [2:0] user);
    return ({1'b0, user} >= 4'(LANES));
  endfunction

  function automatic logic [5:0] upper_index(input logic [2:0] row, input logic [2:0] column, input logic [3:0] users);
    logic [5:0] start_of_row;
    case (row)
      3'd0:    start_of_row = 6'd0;
      3'd1:    start_of_row = 6'(users);
      3'd2:    start_of_row = 6'(2 * users) - 6'd1;
      3'd3:    start_of_row = 6'(3 * users) - 6'd3;
      3'd4:    start_of_row = 6'(4 * users) - 6'd6;
      3'd5:    start_of_row = 6'(5 * users) - 6'd10;
      3'd6:    start_of_row = 6'(6 * users) - 6'd15;
      default: start_of_row = 6'(7 * users) - 6'd21;
    endcase
    return start_of_row + 6'(column) - 6'(row);
  endfunction

  function automatic logic [15:0] saturate16(input logic [31:0] value);
    logic fits_positive;
    logic fits_negative;
    fits_positive = (value[31:15] == '0);
    fits_negative = (value[31:15] == '1) && (value[14:0] != '0);
    if (fits_positive || fits_negative) begin
      return value[15:0];
    end
    return value[31] ? 16'h8001 : 16'h7FFF;
  endfunction

  // sat_16(rnd(x, E)): the half adds into the kept bits exactly when bit E-1 is set
  function automatic logic [15:0] stored(input logic [31:0] value, input logic [3:0] shift);
    logic [31:0] kept;
    logic        half;
    kept = 32'($signed(value) >>> shift);
    half = (shift != 4'd0) && value[5'(shift) - 5'd1];
    return saturate16(kept + 32'(half));
  endfunction

  function automatic logic [4:0] bit_length(input logic [39:0] value);
    logic [4:0] length;
    length = '0;
    for (int i = 0; i < 32; i++) begin
      if (value[i]) begin
        length = 5'(i + 1);
      end
    end
    return length;
  endfunction

  // ===========================================================================
  // Declarations
  // ===========================================================================

  state_t       state;
  logic [3:0]   users;
  logic         two_groups;

  cursor_t      load_cursor;
  cursor_t      next_cursor;
  // an operation needs no pass kind, a result no beam
  /* verilator lint_off UNUSEDSIGNAL */
  cursor_t      op_cursor;
  cursor_t      result_cursor;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]   step_cycle;
  logic         step_end;

  issue_t       issue;
  issue_t       issue_line [ALIGN];
  issue_t       op_now;
  logic [11:0]  row_re;
  logic [11:0]  row_im;
  logic         row_bank;
  logic [4:0]   row_n;
  tap_load_t    row_taps;

  load_t        load_issue;
  logic [2:0]   load_user;
  load_t        load_line [READ_DELAY];
  load_t        load_now;

  logic [63:0]  low_sum   [LANES];
  logic [63:0]  full_out  [LANES];
  logic [63:0]  t1_out    [LANES];
  logic         t1_ready;
  logic         full_ready;
  logic [39:0]  peak;

  logic [3:0]   job;
  logic [1:0]   job_kind;
  logic [2:0]   job_lane;
  logic [2:0]   job_column;
  logic         job_active;
  logic         job_half;
  logic         job_wait;
  logic         writer_busy;
  logic [63:0]  job_value;
  logic         job_scratch;
  logic         write_spare;
  logic         write_chol;
  logic [10:0]  write_address;
  logic [31:0]  write_word;

  logic [2:0]   fix_row;
  logic [2:0]   fix_lane;
  logic [1:0]   fix_kind;
  logic [2:0]   fix_column;
  logic         fix_active;
  logic         fix_end;
  logic [3:0]   fix_phase;
  logic         fix_spare_wait;
  logic [31:0]  fix_re;
  logic [31:0]  fix_im;
  logic [31:0]  fix_word;
  logic [10:0]  fix_source;
  logic [10:0]  fix_target;

  logic         results_on;
  logic         any_t1;
  logic         any_full;
  logic [39:0]  diagonal_value;
  logic         exponent_due;
  logic         job_done;

  // ===========================================================================
  // Pass order
  // ===========================================================================

  // Passes that hold a diagonal entry go first, one for each row user, and
  // leave their sums unrounded in the D and B words. E is then known, the
  // other passes store rounded words, and a fix-up rounds the early ones.
  // The order assumes at most two column groups, which the user clamp keeps.
  always_comb begin
    next_cursor = load_cursor;
    if (load_cursor.beam != 3'd7) begin
      next_cursor.beam = load_cursor.beam + 3'd1;
    end else begin
      next_cursor.beam = 3'd0;
      if (!load_cursor.late && {1'b0, load_cursor.row} != users - 4'd1) begin
        next_cursor.row   = load_cursor.row + 3'd1;
        next_cursor.group = group_of(load_cursor.row + 3'd1);
      end else if (!load_cursor.late && two_groups) begin
        next_cursor.late  = 1'b1;
        next_cursor.row   = 3'd0;
        next_cursor.group = 1'b1;
      end else if (load_cursor.late && {1'b0, load_cursor.row} != users - 4'd1) begin
        next_cursor.row   = load_cursor.row + 3'd1;
        next_cursor.group = !group_of(load_cursor.row + 3'd1);
      end else begin
        next_cursor.valid = 1'b0;
      end
    end
  end

  assign step_end = (step_cycle == 6'(STEP - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_cursor   <= '0;
      op_cursor     <= '0;
      result_cursor <= '0;
      step_cycle    <= '0;
    end else if (state == STATE_IDLE) begin
      load_cursor       <= '0;
      load_cursor.valid <= start;
      op_cursor         <= '0;
      step_cycle        <= '0;
    end else if (state == STATE_PASSES) begin
      step_cycle <= step_end ? 6'd0 : step_cycle + 6'd1;
      if (step_end) begin
        op_cursor   <= load_cursor;
        load_cursor <= load_cursor.valid ? next_cursor : load_cursor;
        if (load_cursor.valid && load_cursor.beam == 3'd7) begin
          result_cursor <= load_cursor;
        end
      end
    end
  end

  // ===========================================================================
  // Operation sequence of a step
  // ===========================================================================

  // Cycles 0 ... 29 alternate a T0 term (acc 0, c_l[n]) and a T1 term (acc 1,
  // c_l[n+16]) for n = 0 ... 14, so both share the row unit's c_k[n]. Cycle 30
  // is n = 15, whose sum leaves as the low part; cycles 31 ... 45 are n = 16
  // ... 30, whose sum leaves as the full value.
  always_comb begin
    issue            = '0;
    issue.valid      = op_cursor.valid && (state == STATE_PASSES);
    issue.bank       = op_cursor.beam[0];
    issue.first_beam = (op_cursor.beam == 3'd0);
    issue.last_beam  = (op_cursor.beam == 3'd7);
    issue.row        = op_cursor.row;
    issue.group      = op_cursor.group;
    if (step_cycle < 6'd30) begin
      issue.t1    = step_cycle[0];
      issue.n     = 5'(step_cycle >> 1);
      issue.first = (op_cursor.beam == 3'd0) && (step_cycle[5:1] == 5'd0);
      issue.last  = step_cycle[0] && (op_cursor.beam == 3'd7) && (step_cycle == 6'd29);
      issue.kind  = step_cycle[0] ? KIND_T1 : KIND_LOW;
    end else begin
      issue.n     = 5'(step_cycle - 6'd15);
      issue.last  = (step_cycle == 6'd30) || (step_cycle == 6'd45);
      issue.kind  = (step_cycle == 6'd30) ? KIND_LOW : KIND_FULL;
    end
  end

  // the row unit's composite leaves CODE_LATENCY cycles after its n
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < ALIGN; i++) begin
        issue_line[i] <= '0;
      end
    end else begin
      issue_line[0] <= issue;
      for (int i = 1; i < ALIGN; i++) begin
        issue_line[i] <= issue_line[i-1];
      end
    end
  end

  assign row_n    = issue_line[0].n;
  assign row_bank = issue_line[0].bank;
  assign op_now   = issue_line[ALIGN-1];

  code_unit u_row_code (
    .clk          (clk),
    .taps         (row_taps),
    .bank         (row_bank),
    .n            (row_n),
    .composite_re (row_re),
    .composite_im (row_im)
  );

  // Lane l holds column user LANES g + l. T0 terms below the diagonal are
  // left out, T1 terms are formed for every pair.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        lane_op[l] <= '0;
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        logic [3:0] column;
        column     = 4'(l) + (op_now.group ? 4'(LANES) : 4'd0);
        lane_op[l] <= '0;
        if (op_now.valid && (column < users) && (op_now.t1 || column >= {1'b0, op_now.row})) begin
          lane_op[l].valid     <= 1'b1;
          lane_op[l].first     <= op_now.first;
          lane_op[l].last      <= op_now.last;
          lane_op[l].acc       <= op_now.t1;
          lane_op[l].conj_a    <= 1'b1;
          lane_op[l].b_code    <= 1'b1;
          lane_op[l].code_bank <= op_now.bank;
          lane_op[l].code_n    <= op_now.t1 ? op_now.n + 5'd16 : op_now.n;
          lane_op[l].a_re      <= {{4{row_re[11]}}, row_re};
          lane_op[l].a_im      <= {{4{row_im[11]}}, row_im};
          lane_op[l].tag       <= {4'd0, op_now.last_beam, op_now.first_beam, op_now.kind};
        end
      end
    end
  end

  // ===========================================================================
  // Tap loads for the next step, into the other bank
  // ===========================================================================

  // Slots 0 ... 7 load the row unit, then 8 words for each lane. Lane l takes
  // its code in slot l + 2 and the row unit in slot 8, while their ports are
  // free. Slot l + 2 keeps the code clear of the bank's last read.
  always_comb begin
    logic [5:0] slot;
    load_issue       = '0;
    load_user        = '0;
    slot             = step_cycle;
    load_issue.bank  = load_cursor.beam[0];
    load_issue.index = {1'b0, slot[2:0]};
    if (state == STATE_PASSES && load_cursor.valid && slot < 6'(LOAD_SLOTS)) begin
      if (slot < 6'd8) begin
        load_issue.valid    = 1'b1;
        load_issue.row_unit = 1'b1;
        load_user           = load_cursor.row;
      end else begin
        load_issue.lane  = 3'((slot - 6'd8) >> 3);
        load_user        = 3'(4'((slot - 6'd8) >> 3) + (load_cursor.group ? 4'(LANES) : 4'd0));
        load_issue.valid = (4'((slot - 6'd8) >> 3) + (load_cursor.group ? 4'(LANES) : 4'd0)) < users;
      end
      load_issue.code_slot = (slot >= 6'd2 && slot < 6'(LANES + 2)) || (slot == 6'd8);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cov_req <= '0;
    end else begin
      cov_req      <= '0;
      cov_req.en   <= load_issue.valid;
      cov_req.addr <= {2'd0, load_user, load_cursor.beam, load_issue.index[2:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < READ_DELAY; i++) begin
        load_line[i] <= '0;
      end
    end else begin
      load_line[0]            <= load_issue;
      load_line[0].code_slot  <= load_issue.code_slot && load_cursor.valid && (state == STATE_PASSES);
      for (int i = 1; i < READ_DELAY; i++) begin
        load_line[i] <= load_line[i-1];
      end
    end
  end

  assign load_now = load_line[READ_DELAY-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_taps <= '0;
      for (int l = 0; l < LANES; l++) begin
        lane_taps[l] <= '0;
      end
    end else begin
      row_taps <= '0;
      if (load_now.valid && load_now.row_unit) begin
        row_taps.load  <= 1'b1;
        row_taps.bank  <= load_now.bank;
        row_taps.index <= load_now.index;
        row_taps.word  <= cov_rdata;
      end
      if (load_now.code_slot && !load_now.row_unit) begin
        row_taps.load  <= 1'b1;
        row_taps.bank  <= load_now.bank;
        row_taps.index <= 4'd8;
        row_taps.word  <= cfg.codes[32*load_cursor.row +: 32];
      end
      for (int l = 0; l < LANES; l++) begin
        lane_taps[l] <= '0;
        if (load_now.valid && !load_now.row_unit && 32'(load_now.lane) == l) begin
          lane_taps[l].load  <= 1'b1;
          lane_taps[l].bank  <= load_now.bank;
          lane_taps[l].index <= load_now.index;
          lane_taps[l].word  <= cov_rdata;
        end
        if (load_now.code_slot && load_now.row_unit && 32'(load_now.index) == l + 2) begin
          lane_taps[l].load  <= 1'b1;
          lane_taps[l].bank  <= load_now.bank;
          lane_taps[l].index <= 4'd8;
          lane_taps[l].word  <= cfg.codes[32*(l + (load_cursor.group ? LANES : 0)) +: 32];
        end
      end
    end
  end

  // Codes arrive within the step that issued them, so the cursor still names
  // their users.

  // ===========================================================================
  // Results: T0L from the low snapshots, T0 and T1 finals
  // ===========================================================================

  // The full sum runs over all beams in acc 0 and leaves twice a beam: after
  // n = 15 (P_b) and after n = 30 (F_b). T0L is the sum of P_b less the sum
  // of F_b for b < 7, kept here per lane.
  // Results of other tasks reach every task, so results count only while
  // the passes run.
  assign results_on = (state == STATE_PASSES) || (state == STATE_DRAIN);

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (results_on && lane_result[l].valid && lane_result[l].tag[1:0] == KIND_LOW) begin
        if (lane_result[l].tag[2]) begin
          low_sum[l] <= {lane_result[l].im[31:0], lane_result[l].re[31:0]};
        end else begin
          low_sum[l][31:0]  <= low_sum[l][31:0] + lane_result[l].re[31:0];
          low_sum[l][63:32] <= low_sum[l][63:32] + lane_result[l].im[31:0];
        end
      end
      if (results_on && lane_result[l].valid && lane_result[l].tag[1:0] == KIND_FULL && !lane_result[l].tag[3]) begin
        low_sum[l][31:0]  <= low_sum[l][31:0] - lane_result[l].re[31:0];
        low_sum[l][63:32] <= low_sum[l][63:32] - lane_result[l].im[31:0];
      end
      if (results_on && lane_result[l].valid && lane_result[l].tag[1:0] == KIND_FULL && lane_result[l].tag[3]) begin
        full_out[l] <= {lane_result[l].im[31:0], lane_result[l].re[31:0]};
      end
      if (results_on && lane_result[l].valid && lane_result[l].tag[1:0] == KIND_T1) begin
        t1_out[l] <= {lane_result[l].im[31:0], lane_result[l].re[31:0]};
      end
    end
  end

  always_comb begin
    any_t1         = 1'b0;
    any_full       = 1'b0;
    diagonal_value = '0;
    for (int l = 0; l < LANES; l++) begin
      if (results_on && lane_result[l].valid && lane_result[l].tag[1:0] == KIND_T1) begin
        any_t1 = 1'b1;
      end
      if (results_on && lane_result[l].valid && lane_result[l].tag[1:0] == KIND_FULL && lane_result[l].tag[3]) begin
        any_full = 1'b1;
        if (4'(l) + (result_cursor.group ? 4'(LANES) : 4'd0) == {1'b0, result_cursor.row}) begin
          diagonal_value = lane_result[l].re;
        end
      end
    end
  end

  // E from the diagonal, known once the last early pass has its full sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak     <= '0;
      exponent <= '0;
    end else if (state == STATE_IDLE && start) begin
      peak <= '0;
    end else begin
      if (any_full && !result_cursor.late && diagonal_value > peak) begin
        peak <= diagonal_value;
      end
      if (exponent_due) begin
        exponent <= (bit_length(peak) <= 5'd15) ? 4'd0 : ((bit_length(peak) >= 5'd30) ? 4'd15 : 4'(bit_length(peak) - 5'd15));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent_due <= 1'b0;
    end else begin
      exponent_due <= any_full && !result_cursor.late && {1'b0, result_cursor.row} == users - 4'd1;
    end
  end

  // ===========================================================================
  // Writer of a pass's results
  // ===========================================================================

  // Jobs 0 ... LANES-1 write T1, then T0L, then T0, each from its lane. An
  // early pass writes each value as two unrounded words into scratch words.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t1_ready   <= 1'b0;
      full_ready <= 1'b0;
    end else begin
      if (any_t1) begin
        t1_ready <= 1'b1;
      end else if (job_done) begin
        t1_ready <= 1'b0;
      end
      if (any_full) begin
        full_ready <= 1'b1;
      end else if (job_done) begin
        full_ready <= 1'b0;
      end
    end
  end

  assign writer_busy = t1_ready;
  assign job_done    = writer_busy && (job == 4'(JOBS - 1)) && !job_wait && (job_half || !job_scratch || !job_active);
  assign job_kind    = 2'(job / 4'(LANES));
  assign job_lane    = 3'(job % 4'(LANES));
  assign job_column  = 3'(4'(job_lane) + (result_cursor.group ? 4'(LANES) : 4'd0));
  assign job_scratch = !result_cursor.late;
  assign job_active  = ((4'(job_lane) + (result_cursor.group ? 4'(LANES) : 4'd0)) < users)
                       && (job_kind == 2'd0 || job_column >= result_cursor.row);

  always_comb begin
    case (job_kind)
      2'd0:    job_value = t1_out[job_lane[LANE_BITS-1:0]];
      2'd1:    job_value = low_sum[job_lane[LANE_BITS-1:0]];
      default: job_value = full_out[job_lane[LANE_BITS-1:0]];
    endcase
  end

  always_comb begin
    write_spare   = 1'b0;
    write_chol    = 1'b0;
    write_address = '0;
    write_word    = '0;
    job_wait      = 1'b0;
    if (writer_busy && job_active) begin
      if (job_kind == 2'd2 && !full_ready) begin
        job_wait = 1'b1;
      end else if (job_scratch) begin
        write_chol = 1'b1;
        write_word = job_half ? job_value[63:32] : job_value[31:0];
        case (job_kind)
          2'd0:    write_address = SCRATCH_T1 + 11'({result_cursor.row, 1'b0}) * 11'(LANES) + 11'({job_lane, job_half});
          2'd1:    write_address = SCRATCH_T0L + 11'({upper_index(result_cursor.row, job_column, users), job_half});
          default: write_address = SCRATCH_T0 + 11'({upper_index(result_cursor.row, job_column, users), job_half});
        endcase
      end else begin
        write_word = {stored(job_value[63:32], exponent), stored(job_value[31:0], exponent)};
        case (job_kind)
          2'd0: begin
            write_chol    = 1'b1;
            write_address = BASE_T1 + {5'd0, result_cursor.row, job_column};
          end
          2'd1: begin
            write_spare   = 1'b1;
            write_address = 11'(upper_index(result_cursor.row, job_column, users));
            job_wait      = spare_req.en && !spare_ready;
          end
          default: begin
            write_chol    = 1'b1;
            write_address = BASE_T0 + 11'(upper_index(result_cursor.row, job_column, users));
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job      <= '0;
      job_half <= 1'b0;
    end else if (!writer_busy) begin
      job      <= '0;
      job_half <= 1'b0;
    end else if (!job_wait) begin
      if (job_active && job_scratch && !job_half) begin
        job_half <= 1'b1;
      end else begin
        job_half <= 1'b0;
        job      <= (job == 4'(JOBS - 1)) ? 4'd0 : job + 4'd1;
      end
    end
  end

  // ===========================================================================
  // Fix-up of the early passes
  // ===========================================================================

  // Each early value is read as two words, rounded with E and written to its
  // place: T0 and T1 in u_chol, T0L in the spare words.
  assign fix_column = 3'(4'(fix_lane) + (group_of(fix_row) ? 4'(LANES) : 4'd0));
  assign fix_active = (4'(fix_column) < users) && (fix_kind == 2'd0 || fix_column >= fix_row);
  assign fix_end    = ({1'b0, fix_row} == users - 4'd1) && (fix_lane == 3'(LANES - 1)) && (fix_kind == 2'd2);

  always_comb begin
    case (fix_kind)
      2'd0:    fix_source = SCRATCH_T1 + 11'({fix_row, 1'b0}) * 11'(LANES) + 11'({fix_lane, 1'b0});
      2'd1:    fix_source = SCRATCH_T0L + 11'({upper_index(fix_row, fix_column, users), 1'b0});
      default: fix_source = SCRATCH_T0 + 11'({upper_index(fix_row, fix_column, users), 1'b0});
    endcase
  end

  // phases: 0 read re, 1 read im, then the words arrive, then the write
  assign fix_spare_wait = (fix_phase == 4'(FIX_WRITE)) && (fix_kind == 2'd1) && spare_req.en && !spare_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fix_row   <= '0;
      fix_lane  <= '0;
      fix_kind  <= '0;
      fix_phase <= '0;
    end else if (state != STATE_FIXUP) begin
      fix_row   <= '0;
      fix_lane  <= '0;
      fix_kind  <= '0;
      fix_phase <= '0;
    end else if (!fix_active || (fix_phase == 4'(FIX_WRITE) && !fix_spare_wait)) begin
      fix_phase <= '0;
      if (fix_kind != 2'd2) begin
        fix_kind <= fix_kind + 2'd1;
      end else begin
        fix_kind <= '0;
        if (fix_lane != 3'(LANES - 1)) begin
          fix_lane <= fix_lane + 3'd1;
        end else begin
          fix_lane <= '0;
          fix_row  <= fix_row + 3'd1;
        end
      end
    end else if (!fix_spare_wait) begin
      fix_phase <= fix_phase + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_FIXUP && fix_phase == 4'(READ_DELAY)) begin
      fix_re <= chol_rdata;
    end
    if (state == STATE_FIXUP && fix_phase == 4'(READ_DELAY + 1)) begin
      fix_im <= chol_rdata;
    end
  end

  assign fix_word = {stored(fix_im, exponent), stored(fix_re, exponent)};

  always_comb begin
    case (fix_kind)
      2'd0:    fix_target = BASE_T1 + {5'd0, fix_row, fix_column};
      2'd1:    fix_target = 11'(upper_index(fix_row, fix_column, users));
      default: fix_target = BASE_T0 + 11'(upper_index(fix_row, fix_column, users));
    endcase
  end

  // ===========================================================================
  // Memory requests
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chol_req <= '0;
    end else begin
      chol_req <= '0;
      if (write_chol && !job_wait) begin
        chol_req.en    <= 1'b1;
        chol_req.we    <= 1'b1;
        chol_req.wmask <= 4'hF;
        chol_req.addr  <= write_address;
        chol_req.wdata <= write_word;
      end
      if (state == STATE_FIXUP && fix_active && fix_phase <= 4'd1) begin
        chol_req.en   <= 1'b1;
        chol_req.addr <= fix_source + 11'(fix_phase[0]);
      end
      if (state == STATE_FIXUP && fix_active && fix_phase == 4'(FIX_WRITE) && fix_kind != 2'd1) begin
        chol_req.en    <= 1'b1;
        chol_req.we    <= 1'b1;
        chol_req.wmask <= 4'hF;
        chol_req.addr  <= fix_target;
        chol_req.wdata <= fix_word;
      end
    end
  end

  // A spare request stays until it is taken, and the port is all zero
  // between requests, because the requests of two tasks are merged.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_req <= '0;
    end else begin
      if (spare_req.en && spare_ready) begin
        spare_req <= '0;
      end
      if (!(spare_req.en && !spare_ready)) begin
        if (write_spare) begin
          spare_req.en    <= 1'b1;
          spare_req.we    <= 1'b1;
          spare_req.wmask <= 4'hF;
          spare_req.addr  <= write_address;
          spare_req.wdata <= write_word;
        end
        if (state == STATE_FIXUP && fix_active && fix_phase == 4'(FIX_WRITE) && fix_kind == 2'd1) begin
          spare_req.en    <= 1'b1;
          spare_req.we    <= 1'b1;
          spare_req.wmask <= 4'hF;
          spare_req.addr  <= fix_target;
          spare_req.wdata <= fix_word;
        end
      end
    end
  end

  // ===========================================================================
  // Control
  // ===========================================================================

  assign busy       = (state != STATE_IDLE);
  assign two_groups = (users > 4'(LANES));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      users <= 4'd1;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_PASSES;
            users <= cfg.users;
          end
        end
        STATE_PASSES: begin
          if (step_end && !op_cursor.valid && !load_cursor.valid) begin
            state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (!writer_busy && !spare_req.en) begin
            state <= STATE_FIXUP;
          end
        end
        STATE_FIXUP: begin
          if (fix_end && (!fix_active || (fix_phase == 4'(FIX_WRITE) && !fix_spare_wait))) begin
            state <= STATE_FINISH;
          end
        end
        default: begin
          if (!spare_req.en) begin
            state <= STATE_IDLE;
            done  <= 1'b1;
          end
        end
      endcase
    end
  end

endmodule
