// -----------------------------------------------------------------------------
// task_solve.sv           Forward and back substitution of one field
// -----------------------------------------------------------------------------

module task_solve
  import bfjd_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          start,
  /* verilator lint_off SYMRSVDWORD */
  input  logic          abort,
  /* verilator lint_on SYMRSVDWORD */
  input  logic          field,
  input  logic          flag,
  // only the user count is read
  /* verilator lint_off UNUSEDSIGNAL */
  input  slot_config_t  cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          busy,
  output logic          done,
  output logic [8:0]    dropped,

  output lane_op_t      lane_op     [LANES],
  input  lane_result_t  lane_result [LANES],

  output mem_req_t      chol_req,
  input  logic [31:0]   chol_rdata,

  // Block rows to sym_tx
  output logic          row_load,
  input  logic          row_ready,
  output logic [255:0]  row_symbols,
  output logic [3:0]    row_users,
  output logic [4:0]    row_symbol,
  output logic          row_field,
  output logic          row_flag,
  output logic          row_last,
  output logic          tx_flush,
  input  logic [3:0]    tx_held,
  input  logic          tx_idle
);

  localparam int ACCS       = 2 * LANES;
  localparam int READ_DELAY = MEM_READ_LATENCY + 1;
  localparam int LAST_ROW   = SYMBOLS - 1;

  localparam logic [10:0] BASE_DL = 11'd176;
  localparam logic [10:0] BASE_D0 = 11'd276;
  localparam logic [10:0] BASE_B1 = 11'd312;
  localparam logic [10:0] BASE_D1 = 11'd376;
  localparam logic [10:0] BASE_B2 = 11'd412;
  localparam logic [10:0] BASE_D2 = 11'd476;

  typedef enum logic [1:0] {
    TERM_PIVOT,
    TERM_SCALE,
    TERM_SUB,
    TERM_DIAG
  } term_t;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_PRELOAD,
    STATE_FORWARD,
    STATE_TURN,
    STATE_BACK,
    STATE_DRAIN
  } state_t;

  // read in flight, back with its word READ_DELAY cycles later
  typedef struct packed {
    logic       valid;
    logic       preload;
    term_t      term;
    logic       final_term;
    logic       park;
    logic       guard;
    logic       guard_row;
    logic [2:0] slot;
    logic       source_row;
    logic [2:0] source_user;
  } read_t;

  // last term of an unknown that waits for the unknown before it
  typedef struct packed {
    logic        valid;
    logic [7:0]  unknown;
    logic        guard;
    logic        guard_row;
    logic [2:0]  slot;
    logic        source_row;
    logic [2:0]  source_user;
    logic [31:0] word;
  } park_t;

  // ===========================================================================
  // Helpers
  // ===========================================================================

  // index (index + 1) / 2, start of a row of a lower half
  function automatic logic [10:0] triangle(input logic [2:0] index);
    case (index)
      3'd0:    return 11'd0;
      3'd1:    return 11'd1;
      3'd2:    return 11'd3;
      3'd3:    return 11'd6;
      3'd4:    return 11'd10;
      3'd5:    return 11'd15;
      3'd6:    return 11'd21;
      default: return 11'd28;
    endcase
  endfunction

  // sat_16 of a sign-extended value
  function automatic logic [15:0] saturate16(input logic [39:0] value);
    logic fits_positive;
    logic fits_negative;
    fits_positive = (value[39:15] == '0);
    fits_negative = (value[39:15] == '1) && (value[14:0] != '0);
    if (fits_positive || fits_negative) begin
      return value[15:0];
    end
    return value[39] ? 16'h8001 : 16'h7FFF;
  endfunction

  // sat_16(rnd(x, 15)): the half adds into bit 15 exactly when bit 14 is set
  function automatic logic [15:0] round15(input logic [39:14] value);
    logic [25:0] upper;
    upper = {value[39], value[39:15]} + 26'(value[14]);
    return saturate16({{14{upper[25]}}, upper});
  endfunction

  // the multiplier has already added the half of rnd(., 11)
  function automatic logic [15:0] round11(input logic [20:0] upper);
    return saturate16({{19{upper[20]}}, upper});
  endfunction

  function automatic logic [2:0] lane_of(input logic [2:0] slot);
    return 3'(slot % 3'(LANES));
  endfunction

  // ===========================================================================
  // Declarations
  // ===========================================================================

  state_t       state;
  logic [3:0]   users;
  logic [7:0]   unknowns;
  logic         back;
  logic         field_q;
  logic         flag_q;
  logic [8:0]   symbols_sent;

  logic         stream_on;
  logic [7:0]   unknown;
  logic [4:0]   row;
  logic [2:0]   user;
  term_t        term;
  term_t        term_now;
  logic         skip_pivot;
  logic [14:0]  cached_pivot [8];
  logic [3:0]   preload_issued;
  logic [3:0]   preload_arrived;
  logic         preload_issue;
  logic [2:0]   k;
  logic [2:0]   slot;
  logic         has_sub;
  logic         has_diag;
  logic [2:0]   sub_first;
  logic [2:0]   sub_last;
  logic [2:0]   diag_first;
  logic [2:0]   diag_last;
  logic [10:0]  diag_base;
  logic [10:0]  sub_base;
  logic [10:0]  address;
  logic [8:0]   dependency;
  logic         is_final;
  logic         dependency_ready;
  logic         must_park;
  logic         row_guard;
  logic         slot_free;
  logic         issue;

  read_t        reads [READ_DELAY];
  read_t        arrival;
  logic [7:0]   arrival_unknown;
  logic [14:0]  slot_pivot [ACCS];
  logic [31:0]  values [2][8];
  logic [31:0]  stream_operand;

  park_t        parks [2];
  logic [1:0]   park_reserved;
  logic         park_select;
  logic         park_due;
  logic         park_fire;
  logic [2:0]   park_lane;
  logic         park_bypass;
  logic [31:0]  park_operand;

  logic         stream_fire;
  logic         chain_fire;
  logic [2:0]   fire_slot;
  logic         chain_busy;
  logic         chain_free;
  logic [7:0]   finals;
  logic [7:0]   solved;
  logic [4:0]   solved_row;
  logic [2:0]   solved_user;
  logic [14:0]  chain_pivot;

  logic         result_valid;
  logic [39:0]  result_re;
  logic [39:0]  result_im;
  logic         scaled_valid;
  logic         product_wait;
  logic         value_valid;
  logic [15:0]  scaled_re;
  logic [15:0]  scaled_im;
  logic [20:0]  product_re;
  logic [20:0]  product_im;
  logic [31:0]  value;

  logic         write_pending;
  mem_req_t     write_req;

  logic [1:0]   handover;
  logic [4:0]   handover_row [2];
  logic         handover_next;

  // ===========================================================================
  // Term sequence of one unknown
  // ===========================================================================

  // Forward: pivot read, Z, B_m[i][k] for every k, D_m[i][k] for k < i.
  // Back: pivot read, y, B_(m+1)[k][i] for k = K-1 ... 0, D_m[k][i] for
  // k = K-1 ... i+1. Each later term waits for a later unknown, and the last
  // one for the unknown solved just before.
  assign has_sub  = back ? (row != 5'(LAST_ROW)) : (row != 5'd0);
  assign has_diag = back ? ({1'b0, user} != users - 4'd1) : (user != 3'd0);

  assign sub_first  = back ? 3'(users - 4'd1) : 3'd0;
  assign sub_last   = back ? 3'd0 : 3'(users - 4'd1);
  assign diag_first = back ? 3'(users - 4'd1) : 3'd0;
  assign diag_last  = back ? user + 3'd1 : user - 3'd1;

  always_comb begin
    if (row == 5'd0) begin
      diag_base = BASE_D0;
    end else if (row == 5'd1) begin
      diag_base = BASE_D1;
    end else if (row == 5'(LAST_ROW)) begin
      diag_base = BASE_DL;
    end else begin
      diag_base = BASE_D2;
    end
  end

  // back substitution takes B of the block row below
  always_comb begin
    if ((back && row == 5'd0) || (!back && row == 5'd1)) begin
      sub_base = BASE_B1;
    end else begin
      sub_base = BASE_B2;
    end
  end

  // Rows 2 to 20 take their pivots from the copy of D2's, loaded first.
  assign skip_pivot = (term == TERM_PIVOT) && (row != 5'd0) && (row != 5'd1) && (row != 5'(LAST_ROW));
  assign term_now   = skip_pivot ? TERM_SCALE : term;

  always_comb begin
    case (term_now)
      TERM_PIVOT: address = diag_base + triangle(user) + 11'(user);
      TERM_SCALE: address = {3'd0, row, user};
      TERM_SUB:   address = back ? sub_base + {5'd0, k, user} : sub_base + {5'd0, user, k};
      default:    address = back ? diag_base + triangle(k) + 11'(user) : diag_base + triangle(user) + 11'(k);
    endcase
  end

  // unknown whose value a term needs, counted in the order of solution
  always_comb begin
    case ({back, term_now == TERM_SUB})
      2'b01:   dependency = 9'(unknown) - 9'(user) - 9'(users) + 9'(k);
      2'b00:   dependency = 9'(unknown) - 9'(user) + 9'(k);
      2'b11:   dependency = 9'(unknown) - 9'(users) + 9'(user) - 9'(k);
      default: dependency = 9'(unknown) + 9'(user) - 9'(k);
    endcase
  end

  always_comb begin
    case (term_now)
      TERM_SCALE: is_final = !has_sub && !has_diag;
      TERM_SUB:   is_final = !has_diag && (k == sub_last);
      TERM_DIAG:  is_final = (k == diag_last);
      default:    is_final = 1'b0;
    endcase
  end

  // The first value of a back block row goes where the row two above was
  // kept, so its last term parks until that row has left for sym_tx.
  assign dependency_ready = (term_now == TERM_PIVOT) || (term_now == TERM_SCALE) || (dependency < 9'(solved));
  assign row_guard        = back && ({1'b0, user} == users - 4'd1);
  assign must_park        = is_final && (term_now != TERM_SCALE) && (!dependency_ready || (row_guard && handover[row[0]]));
  assign slot_free        = (9'(unknown) < 9'(finals) + 9'(ACCS));

  always_comb begin
    issue = 1'b0;
    if (stream_on && !write_pending && !abort) begin
      case (term_now)
        TERM_PIVOT: issue = slot_free;
        TERM_SCALE: issue = !skip_pivot || slot_free;
        default:    issue = must_park ? !park_reserved[unknown[0]] : dependency_ready;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unknown <= '0;
      row     <= '0;
      user    <= '0;
      term    <= TERM_PIVOT;
      k       <= '0;
      slot    <= '0;
    end else if (start) begin
      unknown <= '0;
      row     <= 5'd0;
      user    <= 3'd0;
      term    <= TERM_PIVOT;
      slot    <= '0;
    end else if (state == STATE_TURN) begin
      unknown <= '0;
      row     <= 5'(LAST_ROW);
      user    <= 3'(users - 4'd1);
      term    <= TERM_PIVOT;
      slot    <= '0;
    end else if (issue) begin
      case (term_now)
        TERM_PIVOT: begin
          term <= TERM_SCALE;
        end
        TERM_SCALE: begin
          if (has_sub) begin
            term <= TERM_SUB;
            k    <= sub_first;
          end else if (has_diag) begin
            term <= TERM_DIAG;
            k    <= diag_first;
          end
        end
        TERM_SUB: begin
          if (k != sub_last) begin
            k <= back ? k - 3'd1 : k + 3'd1;
          end else if (has_diag) begin
            term <= TERM_DIAG;
            k    <= diag_first;
          end
        end
        default: begin
          k <= back ? k - 3'd1 : k + 3'd1;
        end
      endcase
      if (is_final) begin
        term    <= TERM_PIVOT;
        unknown <= unknown + 8'd1;
        slot    <= (slot == 3'(ACCS - 1)) ? 3'd0 : slot + 3'd1;
        if (back) begin
          user <= (user == 3'd0) ? 3'(users - 4'd1) : user - 3'd1;
          row  <= (user == 3'd0) ? row - 5'd1 : row;
        end else begin
          user <= ({1'b0, user} == users - 4'd1) ? 3'd0 : user + 3'd1;
          row  <= ({1'b0, user} == users - 4'd1) ? row + 5'd1 : row;
        end
      end
    end
  end

  // ===========================================================================
  // Reads in flight
  // ===========================================================================

  assign arrival = reads[READ_DELAY-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < READ_DELAY; i++) begin
        reads[i] <= '0;
      end
    end else begin
      reads[0].valid       <= issue || preload_issue;
      reads[0].preload     <= preload_issue;
      reads[0].term        <= term_now;
      reads[0].final_term  <= is_final;
      reads[0].park        <= must_park;
      reads[0].guard       <= row_guard;
      reads[0].guard_row   <= row[0];
      reads[0].slot        <= slot;
      reads[0].source_row  <= (term_now == TERM_SUB) ? !row[0] : row[0];
      reads[0].source_user <= preload_issue ? preload_issued[2:0] : k;
      for (int i = 1; i < READ_DELAY; i++) begin
        reads[i] <= reads[i-1];
      end
      if (abort) begin
        for (int i = 0; i < READ_DELAY; i++) begin
          reads[i].valid <= 1'b0;
        end
      end
    end
  end

  // finals arrive in the order of their unknowns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_unknown <= '0;
    end else if (start || state == STATE_TURN) begin
      arrival_unknown <= '0;
    end else if (arrival.valid && !arrival.preload && arrival.final_term) begin
      arrival_unknown <= arrival_unknown + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (arrival.valid && !arrival.preload && arrival.term == TERM_PIVOT) begin
      slot_pivot[arrival.slot] <= chol_rdata[14:0];
    end
    if (issue && skip_pivot) begin
      slot_pivot[slot] <= cached_pivot[user];
    end
    if (arrival.valid && arrival.preload) begin
      cached_pivot[arrival.source_user] <= chol_rdata[14:0];
    end
  end

  // pivots of D2, one read a user before the forward pass
  assign preload_issue = (state == STATE_PRELOAD) && (preload_issued != users);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preload_issued  <= '0;
      preload_arrived <= '0;
    end else if (start) begin
      preload_issued  <= '0;
      preload_arrived <= '0;
    end else begin
      if (preload_issue) begin
        preload_issued <= preload_issued + 4'd1;
      end
      if (arrival.valid && arrival.preload) begin
        preload_arrived <= preload_arrived + 4'd1;
      end
    end
  end

  assign stream_operand = values[arrival.source_row][arrival.source_user];

  // ===========================================================================
  // Parked last terms
  // ===========================================================================

  assign park_select  = finals[0];
  assign park_lane    = lane_of(parks[park_select].slot);
  assign park_bypass  = value_valid && (solved + 8'd1 == parks[park_select].unknown);
  assign park_operand = park_bypass ? value : values[parks[park_select].source_row][parks[park_select].source_user];
  assign park_due     = parks[park_select].valid && (parks[park_select].unknown == finals)
                        && ((parks[park_select].unknown <= solved) || park_bypass)
                        && !(parks[park_select].guard && handover[parks[park_select].guard_row]);

  // a word arriving for the same lane keeps its cycle
  always_comb begin
    park_fire = park_due && chain_free;
    if (stream_fire && lane_of(arrival.slot) == park_lane) begin
      park_fire = 1'b0;
    end
  end

  // A place is taken when its term is issued, so two terms in flight never
  // meet in one place.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      park_reserved <= '0;
    end else if (start || state == STATE_TURN || abort) begin
      park_reserved <= '0;
    end else begin
      if (park_fire) begin
        park_reserved[park_select] <= 1'b0;
      end
      if (issue && must_park) begin
        park_reserved[unknown[0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parks[0] <= '0;
      parks[1] <= '0;
    end else if (start || state == STATE_TURN || abort) begin
      parks[0].valid <= 1'b0;
      parks[1].valid <= 1'b0;
    end else begin
      if (park_fire) begin
        parks[park_select].valid <= 1'b0;
      end
      if (arrival.valid && arrival.park) begin
        parks[arrival_unknown[0]].valid       <= 1'b1;
        parks[arrival_unknown[0]].unknown     <= arrival_unknown;
        parks[arrival_unknown[0]].guard       <= arrival.guard;
        parks[arrival_unknown[0]].guard_row   <= arrival.guard_row;
        parks[arrival_unknown[0]].slot        <= arrival.slot;
        parks[arrival_unknown[0]].source_row  <= arrival.source_row;
        parks[arrival_unknown[0]].source_user <= arrival.source_user;
        parks[arrival_unknown[0]].word        <= chol_rdata;
      end
    end
  end

  // ===========================================================================
  // Lane operations
  // ===========================================================================

  assign stream_fire = arrival.valid && !arrival.preload && (arrival.term != TERM_PIVOT) && !arrival.park;
  assign chain_fire  = park_fire || (stream_fire && arrival.final_term);
  assign fire_slot   = park_fire ? parks[park_select].slot : arrival.slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        lane_op[l] <= '0;
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        lane_op[l] <= '0;
        if (busy && !abort && stream_fire && 32'(lane_of(arrival.slot)) == l) begin
          lane_op[l].valid   <= 1'b1;
          lane_op[l].first   <= (arrival.term == TERM_SCALE);
          lane_op[l].last    <= arrival.final_term;
          lane_op[l].acc     <= (arrival.slot >= 3'(LANES));
          lane_op[l].conj_a  <= back && (arrival.term != TERM_SCALE);
          lane_op[l].negate  <= (arrival.term != TERM_SCALE);
          lane_op[l].scale_a <= (arrival.term == TERM_SCALE);
          lane_op[l].a_re    <= chol_rdata[15:0];
          lane_op[l].a_im    <= chol_rdata[31:16];
          lane_op[l].b_re    <= stream_operand[15:0];
          lane_op[l].b_im    <= stream_operand[31:16];
        end
        if (busy && !abort && park_fire && 32'(park_lane) == l) begin
          lane_op[l].valid  <= 1'b1;
          lane_op[l].last   <= 1'b1;
          lane_op[l].acc    <= (parks[park_select].slot >= 3'(LANES));
          lane_op[l].conj_a <= back;
          lane_op[l].negate <= 1'b1;
          lane_op[l].a_re   <= parks[park_select].word[15:0];
          lane_op[l].a_im   <= parks[park_select].word[31:16];
          lane_op[l].b_re   <= park_operand[15:0];
          lane_op[l].b_im   <= park_operand[31:16];
        end
      end
    end
  end

  // ===========================================================================
  // Chain: rounding, multiply by the reciprocal pivot, rounding
  // ===========================================================================

  // One unknown is in the chain at a time, because each last term needs the
  // unknown before it.
  assign chain_free = !chain_busy || value_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_busy <= 1'b0;
      finals     <= '0;
    end else if (start || state == STATE_TURN || abort) begin
      chain_busy <= 1'b0;
      finals     <= '0;
    end else begin
      if (chain_fire) begin
        chain_busy <= 1'b1;
        finals     <= finals + 8'd1;
      end else if (value_valid) begin
        chain_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chain_fire) begin
      chain_pivot <= slot_pivot[fire_slot];
    end
  end

  always_comb begin
    result_valid = 1'b0;
    result_re    = '0;
    result_im    = '0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_result[l].valid) begin
        result_valid = 1'b1;
        result_re    = result_re | lane_result[l].re;
        result_im    = result_im | lane_result[l].im;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
      product_wait <= 1'b0;
      value_valid  <= 1'b0;
    end else begin
      scaled_valid <= result_valid && chain_busy && busy && !abort;
      product_wait <= scaled_valid && !abort;
      value_valid  <= product_wait && !abort;
    end
  end

  always_ff @(posedge clk) begin
    scaled_re <= round15(result_re[39:14]);
    scaled_im <= round15(result_im[39:14]);
  end

  pivot_multiplier u_multiply_re (
    .clk     (clk),
    .value   (scaled_re),
    .pivot   (chain_pivot),
    .rounded (product_re)
  );

  pivot_multiplier u_multiply_im (
    .clk     (clk),
    .value   (scaled_im),
    .pivot   (chain_pivot),
    .rounded (product_im)
  );

  assign value = {round11(product_im), round11(product_re)};

  // ===========================================================================
  // Solved unknowns
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solved      <= '0;
      solved_row  <= '0;
      solved_user <= '0;
    end else if (start) begin
      solved      <= '0;
      solved_row  <= 5'd0;
      solved_user <= 3'd0;
    end else if (state == STATE_TURN) begin
      solved      <= '0;
      solved_row  <= 5'(LAST_ROW);
      solved_user <= 3'(users - 4'd1);
    end else if (value_valid) begin
      solved <= solved + 8'd1;
      if (back) begin
        solved_user <= (solved_user == 3'd0) ? 3'(users - 4'd1) : solved_user - 3'd1;
        solved_row  <= (solved_user == 3'd0) ? solved_row - 5'd1 : solved_row;
      end else begin
        solved_user <= ({1'b0, solved_user} == users - 4'd1) ? 3'd0 : solved_user + 3'd1;
        solved_row  <= ({1'b0, solved_user} == users - 4'd1) ? solved_row + 5'd1 : solved_row;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (value_valid) begin
      values[solved_row[0]][solved_user] <= value;
    end
  end

  // y overwrites Z in place, ahead of any read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= value_valid && !back && !abort;
    end
  end

  always_ff @(posedge clk) begin
    if (value_valid) begin
      write_req.en    <= 1'b1;
      write_req.we    <= 1'b1;
      write_req.wmask <= 4'hF;
      write_req.addr  <= {3'd0, solved_row, solved_user};
      write_req.wdata <= value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chol_req <= '0;
    end else begin
      chol_req <= '0;
      if (write_pending) begin
        chol_req <= write_req;
      end else if (issue) begin
        chol_req.en   <= 1'b1;
        chol_req.addr <= address;
      end else if (preload_issue) begin
        chol_req.en   <= 1'b1;
        chol_req.addr <= BASE_D2 + triangle(preload_issued[2:0]) + 11'(preload_issued);
      end
    end
  end

  // ===========================================================================
  // Block rows to sym_tx
  // ===========================================================================

  // sym_tx takes the row straight from the solved values
  assign row_load    = handover[handover_next] && row_ready && !abort;
  assign row_symbol  = handover_row[handover_next];
  assign row_last    = (handover_row[handover_next] == 5'd0);

  for (genvar u = 0; u < 8; u++) begin : row_words
    assign row_symbols[32*u +: 32] = values[handover_next][u];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      handover      <= '0;
      handover_next <= 1'b0;
    end else begin
      if (start || abort) begin
        handover      <= '0;
        handover_next <= 1'(LAST_ROW % 2);
      end else begin
        if (value_valid && back && solved_user == 3'd0) begin
          handover[solved_row[0]] <= 1'b1;
        end
        if (row_load) begin
          handover[handover_next] <= 1'b0;
          handover_next           <= !handover_next;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (value_valid && back && solved_user == 3'd0) begin
      handover_row[solved_row[0]] <= solved_row;
    end
  end

  assign row_users = users;
  assign row_field = field_q;
  assign row_flag  = flag_q;
  assign tx_flush  = abort && busy;

  // ===========================================================================
  // Control
  // ===========================================================================

  assign busy      = (state != STATE_IDLE);
  assign stream_on = (state == STATE_FORWARD || state == STATE_BACK) && (unknown != unknowns);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= STATE_IDLE;
      back         <= 1'b0;
      users        <= 4'd1;
      unknowns     <= '0;
      field_q      <= 1'b0;
      flag_q       <= 1'b0;
      symbols_sent <= '0;
      done         <= 1'b0;
      dropped      <= '0;
    end else begin
      done    <= 1'b0;
      dropped <= '0;
      if (row_load) begin
        symbols_sent <= symbols_sent + 9'(users);
      end
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state        <= STATE_PRELOAD;
            back         <= 1'b0;
            users        <= cfg.users;
            unknowns     <= 8'(cfg.users) * 8'(SYMBOLS);
            field_q      <= field;
            flag_q       <= flag;
            symbols_sent <= '0;
          end
        end
        STATE_PRELOAD: begin
          if (preload_arrived == users) begin
            state <= STATE_FORWARD;
          end
        end
        STATE_FORWARD: begin
          if (solved == unknowns && !write_pending) begin
            state <= STATE_TURN;
          end
        end
        STATE_TURN: begin
          state <= STATE_BACK;
          back  <= 1'b1;
        end
        STATE_BACK: begin
          if (solved == unknowns) begin
            state <= STATE_DRAIN;
          end
        end
        default: begin
          if (handover == 2'b00 && tx_idle) begin
            state <= STATE_IDLE;
            done  <= 1'b1;
          end
        end
      endcase
      // A row handed over in this cycle is flushed with the rest.
      if (abort && busy) begin
        state   <= STATE_IDLE;
        done    <= 1'b1;
        dropped <= 9'(unknowns) - symbols_sent + 9'(tx_held);
      end
    end
  end

endmodule
