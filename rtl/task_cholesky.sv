// -----------------------------------------------------------------------------
// task_cholesky.sv        Block Cholesky of the three leading block rows
// -----------------------------------------------------------------------------

module task_cholesky
  import bfjd_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          start,
  // only the user count is read
  /* verilator lint_off UNUSEDSIGNAL */
  input  slot_config_t  cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          busy,
  output logic          done,

  output lane_op_t      lane_op     [LANES],
  input  lane_result_t  lane_result [LANES],

  output mem_req_t      chol_req,
  input  logic [31:0]   chol_rdata,

  // Spare data-field words 0 ... 127
  output mem_req_t      spare_req,
  input  logic          spare_ready,
  input  logic [31:0]   spare_rdata,
  input  logic          spare_rvalid
);

  localparam int READ_DELAY = MEM_READ_LATENCY + 1;
  localparam int QUEUE      = 4;

  localparam logic [10:0] BASE_T0 = 11'd176;
  localparam logic [10:0] BASE_T1 = 11'd212;
  localparam logic [10:0] BASE_D0 = 11'd276;
  localparam logic [10:0] BASE_B1 = 11'd312;
  localparam logic [10:0] BASE_D1 = 11'd376;
  localparam logic [10:0] BASE_B2 = 11'd412;
  localparam logic [10:0] BASE_D2 = 11'd476;

  // T0L is copied into the T1 words, free once B2 is done, and DL is formed
  // in the T0 words, free once D2 is done, then copied to the spare words.
  // DL cannot be formed in place: its column 0 overwrites T0L rows 1 to 4.
  localparam logic [10:0] BASE_T0L_COPY = BASE_T1;
  localparam logic [10:0] BASE_DL       = BASE_T0;

  // blocks in the order of factoring
  localparam logic [2:0] BLOCK_D0 = 3'd0;
  localparam logic [2:0] BLOCK_B1 = 3'd1;
  localparam logic [2:0] BLOCK_D1 = 3'd2;
  localparam logic [2:0] BLOCK_B2 = 3'd3;
  localparam logic [2:0] BLOCK_D2 = 3'd4;
  localparam logic [2:0] BLOCK_DL = 3'd5;

  // result kinds carried in the tag
  localparam logic [1:0] KIND_NUM     = 2'd0;
  localparam logic [1:0] KIND_PIVOT   = 2'd1;
  localparam logic [1:0] KIND_PRODUCT = 2'd2;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_FACTOR,
    STATE_BARRIER,
    STATE_COPY_IN,
    STATE_COPY_OUT,
    STATE_FINISH
  } state_t;

  typedef enum logic [2:0] {
    PHASE_PIVOT,
    PHASE_SCALE,
    PHASE_SUB,
    PHASE_DIAG
  } phase_t;

  typedef struct packed {
    logic       valid;
    logic       copy;
    phase_t     phase;
    logic       broadcast;
    logic       final_term;
    logic       pivot_row;
    logic       real_scale;
    logic       conj_scale;
    logic [1:0] lane;
    logic [2:0] row;
    logic [2:0] column;
  } read_t;

  typedef struct packed {
    logic [31:0] value;
    logic [2:0]  row;
    logic [2:0]  column;
  } pending_t;

  // ===========================================================================
  // Helpers
  // ===========================================================================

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

  function automatic logic [15:0] round_by(input logic [39:0] value, input int shift);
    logic [39:0] upper;
    upper = 40'($signed(value) >>> shift) + 40'(value[shift-1]);
    return saturate16(upper);
  endfunction

  // ===========================================================================
  // Declarations
  // ===========================================================================

  state_t       state;
  logic [3:0]   users;
  logic [5:0]   triangle_words;

  logic [2:0]   block;
  logic         diagonal;
  logic         has_sub;
  logic [10:0]  gram_base;
  logic [10:0]  sub_base;
  logic [10:0]  above_base;
  logic [10:0]  out_base;

  logic         stream_on;
  logic [2:0]   column;
  logic [1:0]   round;
  phase_t       phase;
  logic         broadcast;
  logic [2:0]   k;
  logic [1:0]   position;
  logic [2:0]   round_rows;
  logic [3:0]   first_row;
  logic [1:0]   lane;
  logic [2:0]   row;
  logic         pivot_row;
  logic         last_position;
  logic         last_k;
  logic         final_term;
  logic         last_round;
  logic [5:0]   upper_start;
  logic [10:0]  address;
  logic         ready_to_issue;
  logic         issue;
  logic         next_block;
  logic         block_start;

  read_t        reads [READ_DELAY];
  read_t        arrival;
  logic [31:0]  broadcast_word;

  logic [3:0]   columns_done;
  logic [3:0]   column_writes;
  logic [3:0]   writes_needed;

  logic         result_valid;
  logic [7:0]   result_tag;
  logic [39:0]  result_re;
  logic [39:0]  result_im;
  logic         product_valid;
  logic [7:0]   product_tag;
  logic [39:0]  product_re;
  logic [39:0]  product_im;

  logic         num_valid;
  pending_t     num;
  pending_t     queue [QUEUE];
  logic [2:0]   queue_count;
  logic         queue_pop;
  pending_t     queue_head;

  logic         pivot_in_valid;
  logic [39:0]  pivot_d;
  logic         pivot_out_valid;
  logic [15:0]  pivot_r;
  logic [2:0]   pivot_column;
  logic [15:0]  pivots [2];
  logic [1:0]   pivot_known;
  logic         head_pivot_known;
  logic [15:0]  head_pivot;

  logic         stream_lane_busy;
  logic [1:0]   stream_lane;
  logic [1:0]   multiply_lane;

  logic         product_write;
  logic [10:0]  product_address;
  logic [31:0]  product_word;
  logic         pivot_write;
  logic [10:0]  pivot_address;
  logic [31:0]  pivot_word;
  logic         write_now;

  logic [5:0]   copy_issued;
  logic [5:0]   copy_done;
  logic [5:0]   copy_count;
  logic [31:0]  copy_buffer [4];
  logic [2:0]   copy_fill;
  logic [2:0]   copy_flight;
  logic [1:0]   copy_read_slot;
  logic [1:0]   copy_write_slot;
  logic         copy_read;
  logic         copy_capture;

  // ===========================================================================
  // Block parameters
  // ===========================================================================

  assign diagonal = (block == BLOCK_D0) || (block == BLOCK_D1) || (block == BLOCK_D2) || (block == BLOCK_DL);
  assign has_sub  = (block == BLOCK_D1) || (block == BLOCK_D2) || (block == BLOCK_DL);

  always_comb begin
    case (block)
      BLOCK_D0: begin
        gram_base  = BASE_T0;
        sub_base   = BASE_B1;
        above_base = BASE_D0;
        out_base   = BASE_D0;
      end
      BLOCK_B1: begin
        gram_base  = BASE_T1;
        sub_base   = BASE_B1;
        above_base = BASE_D0;
        out_base   = BASE_B1;
      end
      BLOCK_D1: begin
        gram_base  = BASE_T0;
        sub_base   = BASE_B1;
        above_base = BASE_D1;
        out_base   = BASE_D1;
      end
      BLOCK_B2: begin
        gram_base  = BASE_T1;
        sub_base   = BASE_B2;
        above_base = BASE_D1;
        out_base   = BASE_B2;
      end
      BLOCK_D2: begin
        gram_base  = BASE_T0;
        sub_base   = BASE_B2;
        above_base = BASE_D2;
        out_base   = BASE_D2;
      end
      default: begin
        gram_base  = BASE_T0L_COPY;
        sub_base   = BASE_B2;
        above_base = BASE_DL;
        out_base   = BASE_DL;
      end
    endcase
  end

  // ===========================================================================
  // Stream of reads, one column in rounds of LANES rows
  // ===========================================================================

  // Rows of a round go to lanes 0 ... LANES-1 and accumulate in acc 0. In each
  // group of reads the pivot row comes last, so that the other rows' numerators
  // are waiting when its reciprocal leaves the pivot unit.
  assign first_row     = 4'(diagonal ? column : 3'd0) + 4'(LANES) * 4'(round);
  assign round_rows    = ((users - first_row) > 4'(LANES)) ? 3'(LANES) : 3'(users - first_row);
  assign lane          = (position == 2'(round_rows - 3'd1)) ? 2'd0 : position + 2'd1;
  assign row           = 3'(first_row + 4'(lane));
  assign pivot_row     = diagonal && (round == 2'd0) && (lane == 2'd0);
  assign last_position = (position == 2'(round_rows - 3'd1));
  assign last_round    = (first_row + 4'(LANES) >= users);

  always_comb begin
    case (phase)
      PHASE_SUB:  last_k = (k == 3'(users - 4'd1));
      PHASE_DIAG: last_k = (k == column - 3'd1);
      default:    last_k = 1'b1;
    endcase
  end

  always_comb begin
    if (column != 3'd0) begin
      final_term = (phase == PHASE_DIAG) && last_k;
    end else if (has_sub) begin
      final_term = (phase == PHASE_SUB) && last_k;
    end else begin
      final_term = (phase == PHASE_SCALE);
    end
  end

  // start of row j of an upper half: j K - j (j - 1) / 2
  assign upper_start = 6'(column) * 6'(users) - (column == 3'd0 ? 6'd0 : 6'(triangle(column - 3'd1)));

  always_comb begin
    case (phase)
      PHASE_PIVOT: begin
        address = above_base + triangle(column) + 11'(column);
      end
      PHASE_SCALE: begin
        if (diagonal) begin
          address = gram_base + 11'(upper_start) + 11'(row) - 11'(column);
        end else begin
          address = gram_base + {5'd0, row, column};
        end
      end
      PHASE_SUB: begin
        address = sub_base + {5'd0, broadcast ? column : row, k};
      end
      default: begin
        if (broadcast) begin
          address = (diagonal ? out_base : above_base) + triangle(column) + 11'(k);
        end else if (diagonal) begin
          address = out_base + triangle(row) + 11'(k);
        end else begin
          address = out_base + {5'd0, row, k};
        end
      end
    endcase
  end

  // A D term of column k needs that column written. A later round of a
  // diagonal column waits for the column's pivot, which keeps the queue short.
  always_comb begin
    ready_to_issue = 1'b1;
    if (phase == PHASE_DIAG && broadcast && !(columns_done > 4'(k))) begin
      ready_to_issue = 1'b0;
    end
    if (phase == PHASE_SCALE && position == 2'd0 && diagonal && round != 2'd0 && !pivot_known[column[0]]) begin
      ready_to_issue = 1'b0;
    end
  end

  assign issue       = stream_on && ready_to_issue && !write_now;
  assign next_block  = (state == STATE_BARRIER) && (columns_done == users) && (block != BLOCK_D2) && (block != BLOCK_DL);
  assign block_start = (start && state == STATE_IDLE) || next_block
                       || (state == STATE_COPY_IN && copy_done == triangle_words && copy_flight == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_on <= 1'b0;
      block     <= BLOCK_D0;
      column    <= '0;
      round     <= '0;
      phase     <= PHASE_SCALE;
      broadcast <= 1'b0;
      k         <= '0;
      position  <= '0;
    end else if (start && state == STATE_IDLE) begin
      stream_on <= 1'b1;
      block     <= BLOCK_D0;
      column    <= '0;
      round     <= '0;
      phase     <= PHASE_SCALE;
      broadcast <= 1'b0;
      position  <= '0;
    end else if (next_block) begin
      stream_on <= 1'b1;
      block     <= block + 3'd1;
      column    <= '0;
      round     <= '0;
      phase     <= (block == BLOCK_D0 || block == BLOCK_D1) ? PHASE_PIVOT : PHASE_SCALE;
      broadcast <= 1'b0;
      position  <= '0;
    end else if (state == STATE_COPY_IN && copy_done == triangle_words && copy_flight == 3'd0) begin
      stream_on <= 1'b1;
      block     <= BLOCK_DL;
      column    <= '0;
      round     <= '0;
      phase     <= PHASE_SCALE;
      broadcast <= 1'b0;
      position  <= '0;
    end else if (issue) begin
      case (phase)
        PHASE_PIVOT: begin
          phase <= PHASE_SCALE;
        end
        PHASE_SCALE: begin
          if (!last_position) begin
            position <= position + 2'd1;
          end else begin
            position  <= '0;
            broadcast <= 1'b1;
            k         <= '0;
            phase     <= has_sub ? PHASE_SUB : PHASE_DIAG;
          end
        end
        default: begin
          if (broadcast) begin
            broadcast <= 1'b0;
          end else if (!last_position) begin
            position <= position + 2'd1;
          end else if (!last_k) begin
            position  <= '0;
            broadcast <= 1'b1;
            k         <= k + 3'd1;
          end else begin
            position  <= '0;
            broadcast <= 1'b1;
            k         <= '0;
            phase     <= PHASE_DIAG;
          end
        end
      endcase
      // end of a round
      if (final_term && last_position && !(phase != PHASE_SCALE && broadcast)) begin
        position  <= '0;
        broadcast <= 1'b0;
        k         <= '0;
        phase     <= PHASE_SCALE;
        if (!last_round) begin
          round <= round + 2'd1;
        end else begin
          round <= '0;
          if ({1'b0, column} == users - 4'd1) begin
            stream_on <= 1'b0;
          end else begin
            column <= column + 3'd1;
            phase  <= diagonal ? PHASE_SCALE : PHASE_PIVOT;
          end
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
      reads[0].valid      <= issue || copy_read;
      reads[0].copy       <= copy_read;
      reads[0].phase      <= phase;
      reads[0].broadcast  <= broadcast && (phase == PHASE_SUB || phase == PHASE_DIAG);
      reads[0].final_term <= final_term;
      reads[0].pivot_row  <= pivot_row;
      reads[0].real_scale <= diagonal && (row == column);
      reads[0].conj_scale <= diagonal && (row != column);
      reads[0].lane       <= lane;
      reads[0].row        <= row;
      reads[0].column     <= column;
      for (int i = 1; i < READ_DELAY; i++) begin
        reads[i] <= reads[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrival.valid && !arrival.copy && arrival.broadcast) begin
      broadcast_word <= chol_rdata;
    end
  end

  // ===========================================================================
  // Reciprocal pivots of the current and the next column
  // ===========================================================================

  // A column clears its slot as it starts: the column two before is written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pivot_known <= '0;
    end else if (block_start) begin
      pivot_known <= '0;
    end else begin
      if (issue && phase == (diagonal ? PHASE_SCALE : PHASE_PIVOT) && round == 2'd0 && position == 2'd0) begin
        pivot_known[column[0]] <= 1'b0;
      end
      if (arrival.valid && !arrival.copy && arrival.phase == PHASE_PIVOT) begin
        pivot_known[arrival.column[0]] <= 1'b1;
      end
      if (pivot_out_valid) begin
        pivot_known[pivot_column[0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrival.valid && !arrival.copy && arrival.phase == PHASE_PIVOT) begin
      pivots[arrival.column[0]] <= chol_rdata[15:0];
    end
    if (pivot_out_valid) begin
      pivots[pivot_column[0]] <= pivot_r;
    end
  end

  // The pivot path: result of d_j, one transport register, the pivot unit,
  // and the multiply operation register, 7 cycles in all.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pivot_in_valid <= 1'b0;
    end else begin
      pivot_in_valid <= result_valid && result_tag[7:6] == KIND_PIVOT && busy;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid && result_tag[7:6] == KIND_PIVOT) begin
      pivot_d      <= result_re;
      pivot_column <= result_tag[2:0];
    end
  end

  pivot u_pivot (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (pivot_in_valid),
    .d         (pivot_d),
    .out_valid (pivot_out_valid),
    .r         (pivot_r)
  );

  // ===========================================================================
  // Results
  // ===========================================================================

  always_comb begin
    result_valid  = 1'b0;
    result_tag    = '0;
    result_re     = '0;
    result_im     = '0;
    product_valid = 1'b0;
    product_tag   = '0;
    product_re    = '0;
    product_im    = '0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_result[l].valid && !lane_result[l].acc) begin
        result_valid = 1'b1;
        result_tag   = result_tag | lane_result[l].tag;
        result_re    = result_re | lane_result[l].re;
        result_im    = result_im | lane_result[l].im;
      end
      if (lane_result[l].valid && lane_result[l].acc) begin
        product_valid = 1'b1;
        product_tag   = product_tag | lane_result[l].tag;
        product_re    = product_re | lane_result[l].re;
        product_im    = product_im | lane_result[l].im;
      end
    end
  end

  // numerators wait in a short queue for their column's reciprocal
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      num_valid <= 1'b0;
    end else begin
      num_valid <= result_valid && result_tag[7:6] == KIND_NUM && busy;
    end
  end

  always_ff @(posedge clk) begin
    num.value  <= {round_by(result_im, 15), round_by(result_re, 15)};
    num.row    <= result_tag[5:3];
    num.column <= result_tag[2:0];
  end

  assign queue_head       = queue[0];
  assign head_pivot_known = pivot_known[queue_head.column[0]] || (pivot_out_valid && pivot_column[0] == queue_head.column[0]);
  assign head_pivot       = (pivot_out_valid && pivot_column[0] == queue_head.column[0]) ? pivot_r : pivots[queue_head.column[0]];
  assign queue_pop        = (queue_count != 3'd0) && head_pivot_known;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else if (state == STATE_IDLE) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 3'(num_valid) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE; i++) begin
      if (queue_pop && i < QUEUE - 1) begin
        queue[i] <= queue[i+1];
      end
      if (num_valid && 3'(i) == queue_count - 3'(queue_pop)) begin
        queue[i] <= num;
      end
    end
  end

  // ===========================================================================
  // Lane operations
  // ===========================================================================

  assign stream_lane_busy = arrival.valid && !arrival.copy && (arrival.phase != PHASE_PIVOT) && !arrival.broadcast;
  assign stream_lane      = arrival.lane;
  assign multiply_lane    = (stream_lane_busy && stream_lane == 2'd0) ? 2'd1 : 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        lane_op[l] <= '0;
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        lane_op[l] <= '0;
        if (busy && stream_lane_busy && 32'(stream_lane) == l) begin
          lane_op[l].valid <= 1'b1;
          lane_op[l].first <= (arrival.phase == PHASE_SCALE);
          lane_op[l].last  <= arrival.final_term;
          lane_op[l].tag   <= {arrival.pivot_row ? KIND_PIVOT : KIND_NUM, arrival.row, arrival.column};
          if (arrival.phase == PHASE_SCALE) begin
            lane_op[l].scale_a <= 1'b1;
            lane_op[l].a_re    <= chol_rdata[15:0];
            lane_op[l].a_im    <= arrival.real_scale ? 16'd0 : (arrival.conj_scale ? -chol_rdata[31:16] : chol_rdata[31:16]);
          end else begin
            lane_op[l].conj_a <= 1'b1;
            lane_op[l].negate <= 1'b1;
            lane_op[l].a_re   <= broadcast_word[15:0];
            lane_op[l].a_im   <= broadcast_word[31:16];
            lane_op[l].b_re   <= chol_rdata[15:0];
            lane_op[l].b_im   <= chol_rdata[31:16];
          end
        end
        if (busy && queue_pop && 32'(multiply_lane) == l) begin
          lane_op[l].valid <= 1'b1;
          lane_op[l].first <= 1'b1;
          lane_op[l].last  <= 1'b1;
          lane_op[l].acc   <= 1'b1;
          lane_op[l].tag   <= {KIND_PRODUCT, queue_head.row, queue_head.column};
          lane_op[l].a_re  <= queue_head.value[15:0];
          lane_op[l].a_im  <= queue_head.value[31:16];
          lane_op[l].b_re  <= head_pivot;
        end
      end
    end
  end

  // ===========================================================================
  // Writes of D, B and reciprocal pivots
  // ===========================================================================

  // Products come at most one a cycle and go out at once. A reciprocal pivot
  // waits for a cycle without a product.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_write <= 1'b0;
      pivot_write   <= 1'b0;
    end else begin
      product_write <= product_valid && busy;
      if (pivot_out_valid) begin
        pivot_write <= 1'b1;
      end else if (!product_write) begin
        pivot_write <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      product_word    <= {round_by(product_im, 11), round_by(product_re, 11)};
      product_address <= diagonal ? out_base + triangle(product_tag[5:3]) + 11'(product_tag[2:0])
                                  : out_base + {5'd0, product_tag[5:3], product_tag[2:0]};
    end
    if (pivot_out_valid) begin
      pivot_word    <= {16'd0, pivot_r};
      pivot_address <= out_base + triangle(pivot_column) + 11'(pivot_column);
    end
  end

  assign write_now     = product_write || pivot_write;
  assign writes_needed = diagonal ? users - 4'(columns_done) : users;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      columns_done  <= '0;
      column_writes <= '0;
    end else if (state == STATE_IDLE || (state == STATE_BARRIER && columns_done == users) || state == STATE_COPY_IN) begin
      columns_done  <= '0;
      column_writes <= '0;
    end else if (write_now) begin
      if (column_writes + 4'd1 == writes_needed) begin
        columns_done  <= columns_done + 4'd1;
        column_writes <= '0;
      end else begin
        column_writes <= column_writes + 4'd1;
      end
    end
  end

  // ===========================================================================
  // Copies between the spare words and u_chol
  // ===========================================================================

  assign copy_count   = triangle_words;
  assign copy_read    = (state == STATE_COPY_OUT) && (copy_issued != copy_count) && (copy_fill + copy_flight < 3'd4);
  assign copy_capture = arrival.valid && arrival.copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_issued     <= '0;
      copy_done       <= '0;
      copy_fill       <= '0;
      copy_flight     <= '0;
      copy_read_slot  <= '0;
      copy_write_slot <= '0;
      spare_req       <= '0;
    end else begin
      case (state)
        STATE_COPY_IN: begin
          // spare reads, each word written to u_chol as it returns
          if (spare_req.en && spare_ready) begin
            spare_req <= '0;
          end
          if (!(spare_req.en && !spare_ready) && copy_issued != copy_count) begin
            spare_req.en   <= 1'b1;
            spare_req.we   <= 1'b0;
            spare_req.addr <= 11'(copy_issued);
            copy_issued    <= copy_issued + 6'd1;
          end
          copy_flight <= copy_flight + 3'(spare_req.en && spare_ready) - 3'(spare_rvalid);
          if (spare_rvalid) begin
            copy_done <= copy_done + 6'd1;
          end
        end
        STATE_COPY_OUT: begin
          // u_chol reads into a four-word buffer, spare writes from it
          copy_flight <= copy_flight + 3'(copy_read) - 3'(copy_capture);
          if (copy_read) begin
            copy_issued <= copy_issued + 6'd1;
          end
          if (spare_req.en && spare_ready) begin
            spare_req <= '0;
            copy_done <= copy_done + 6'd1;
          end
          if (!(spare_req.en && !spare_ready) && copy_fill != 3'd0) begin
            spare_req.en    <= 1'b1;
            spare_req.we    <= 1'b1;
            spare_req.wmask <= 4'hF;
            spare_req.addr  <= 11'(copy_done) + 11'(spare_req.en && spare_ready);
            spare_req.wdata <= copy_buffer[copy_write_slot];
            copy_write_slot <= copy_write_slot + 2'd1;
          end
          copy_fill <= copy_fill + 3'(copy_capture)
                       - 3'(!(spare_req.en && !spare_ready) && copy_fill != 3'd0);
          if (copy_capture) begin
            copy_read_slot <= copy_read_slot + 2'd1;
          end
        end
        default: begin
          copy_issued     <= '0;
          copy_done       <= '0;
          copy_fill       <= '0;
          copy_flight     <= '0;
          copy_read_slot  <= '0;
          copy_write_slot <= '0;
          spare_req       <= '0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (copy_capture) begin
      copy_buffer[copy_read_slot] <= chol_rdata;
    end
  end

  // ===========================================================================
  // u_chol requests
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chol_req <= '0;
    end else begin
      chol_req <= '0;
      if (state == STATE_COPY_IN && spare_rvalid) begin
        chol_req.en    <= 1'b1;
        chol_req.we    <= 1'b1;
        chol_req.wmask <= 4'hF;
        chol_req.addr  <= BASE_T0L_COPY + 11'(copy_done);
        chol_req.wdata <= spare_rdata;
      end else if (state == STATE_COPY_OUT && copy_read) begin
        chol_req.en   <= 1'b1;
        chol_req.addr <= BASE_DL + 11'(copy_issued);
      end else if (product_write) begin
        chol_req.en    <= 1'b1;
        chol_req.we    <= 1'b1;
        chol_req.wmask <= 4'hF;
        chol_req.addr  <= product_address;
        chol_req.wdata <= product_word;
      end else if (pivot_write) begin
        chol_req.en    <= 1'b1;
        chol_req.we    <= 1'b1;
        chol_req.wmask <= 4'hF;
        chol_req.addr  <= pivot_address;
        chol_req.wdata <= pivot_word;
      end else if (issue) begin
        chol_req.en   <= 1'b1;
        chol_req.addr <= address;
      end
    end
  end

  // ===========================================================================
  // Control
  // ===========================================================================

  assign busy = (state != STATE_IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= STATE_IDLE;
      users          <= 4'd1;
      triangle_words <= '0;
      done           <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state          <= STATE_FACTOR;
            users          <= cfg.users;
            triangle_words <= 6'(triangle(3'(cfg.users - 4'd1))) + 6'(cfg.users);
          end
        end
        STATE_FACTOR: begin
          if (!stream_on) begin
            state <= STATE_BARRIER;
          end
        end
        STATE_BARRIER: begin
          if (columns_done == users) begin
            if (block == BLOCK_D2) begin
              state <= STATE_COPY_IN;
            end else if (block == BLOCK_DL) begin
              state <= STATE_COPY_OUT;
            end else begin
              state <= STATE_FACTOR;
            end
          end
        end
        STATE_COPY_IN: begin
          if (copy_done == triangle_words && copy_flight == 3'd0) begin
            state <= STATE_FACTOR;
          end
        end
        STATE_COPY_OUT: begin
          if (copy_done == triangle_words) begin
            state <= STATE_FINISH;
          end
        end
        default: begin
          state <= STATE_IDLE;
          done  <= 1'b1;
        end
      endcase
    end
  end

endmodule
