// -----------------------------------------------------------------------------
// sequencer.sv            Slot schedule, deadlines and shared resources
// -----------------------------------------------------------------------------

module sequencer
  import bfjd_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  // Configuration registers
  input  logic         commit,
  input  slot_config_t cfg,
  output logic [3:0]   max_users,
  output slot_config_t slot_cfg,
  output slot_config_t detector_cfg,

  // Field markers and accepted chips from ant_rx
  input  logic         slot_start,
  input  logic         df2_start,
  input  logic         start_parity,
  input  logic         chip_valid,
  input  logic         chip_field,
  input  logic         field_end,
  output logic         chip_enable,

  // Combiner weight file
  input  logic         combiner_loading,

  // Slot state
  output logic         slot_parity,
  output logic         estimates_discard,
  output logic [7:0]   weight_select,
  output logic         weights_load,

  // Per-user task
  output logic         user_start,
  output logic         user_abort,
  input  logic         user_busy,
  input  logic         user_done,
  input  logic [7:0]   user_updated,

  // Matched filter
  output logic         filter_start,
  input  logic         filter_busy,
  input  logic         filter_done,

  // Gram and Cholesky
  output logic         gram_start,
  input  logic         gram_busy,
  input  logic         gram_done,
  output logic         cholesky_start,
  input  logic         cholesky_busy,
  input  logic         cholesky_done,

  // Substitution
  output logic         solve_start,
  output logic         solve_abort,
  output logic         solve_field,
  output logic         solve_flag,
  input  logic         solve_busy,
  input  logic         solve_done,
  input  logic [8:0]   symbols_dropped,

  input  logic         weights_dropped,

  // Lane operations and tap loads
  input  lane_op_t     user_ops     [LANES],
  input  lane_op_t     filter_ops   [LANES],
  input  lane_op_t     gram_ops     [LANES],
  input  lane_op_t     cholesky_ops [LANES],
  input  lane_op_t     solve_ops    [LANES],
  output lane_op_t     lane_ops     [LANES],
  input  tap_load_t    filter_taps  [LANES],
  input  tap_load_t    gram_taps    [LANES],
  output tap_load_t    lane_taps    [LANES],

  // Memory requests
  input  mem_req_t     user_wgt_req,
  input  mem_req_t     combiner_wgt_req,
  output mem_req_t     wgt_req,
  input  mem_req_t     user_cov_req,
  input  mem_req_t     filter_cov_req,
  input  mem_req_t     gram_cov_req,
  output mem_req_t     cov_req,
  input  mem_req_t     filter_chol_req,
  input  mem_req_t     gram_chol_req,
  input  mem_req_t     cholesky_chol_req,
  input  mem_req_t     solve_chol_req,
  output mem_req_t     chol_req,
  input  mem_req_t     gram_spare_req,
  input  mem_req_t     cholesky_spare_req,
  output mem_req_t     spare_req,

  // Clock gate enables
  output logic         lanes_enable,
  output logic         combiner_enable,
  output logic         gram_enable,
  output logic         cholesky_enable,
  output logic         solve_enable,

  // Status
  output logic         running,
  output logic         synchronizing,
  output logic [31:0]  slot_count,
  output logic [15:0]  late_estimates,
  output logic [15:0]  late_filter,
  output logic [15:0]  dropped_symbols,
  output logic [15:0]  dropped_weights,
  output logic [15:0]  slot_busy,
  output logic [15:0]  slot_busy_max
);

  localparam logic [3:0]  MAX_USERS      = (LANES == 3) ? 4'd6 : 4'd8;
  localparam logic [15:0] DEADLINE       = 16'(EST_DEADLINE);
  localparam int          FIELD_DRAIN    = 32;
  localparam int          LANE_DRAIN     = LANE_LATENCY + 3;
  localparam int          COMBINER_CHIP  = 48;

  // Latest filter starts: 650 cycles before the nominal first chip of the
  // next field (chip 496 of the slot for DF2, the next slot for DF1)
  localparam int          FILTER_LEAD    = 650;
  localparam logic [15:0] FILTER1_LATEST = 16'((975 * 496) / 16 - FILTER_LEAD);
  localparam logic [15:0] FILTER2_LATEST = 16'(SLOT_CYCLES - FILTER_LEAD);
  localparam logic [15:0] SOLVE1_LATEST  = FILTER2_LATEST - 16'd8;

  typedef enum logic [1:0] {
    MODE_NONE,
    MODE_IDLE,
    MODE_SYNC,
    MODE_SERVE
  } slot_mode_t;

  typedef enum logic [3:0] {
    STAGE_WAIT_SLOT,
    STAGE_USER,
    STAGE_WAIT_DF1,
    STAGE_FILTER1,
    STAGE_GRAM,
    STAGE_CHOLESKY,
    STAGE_SOLVE1,
    STAGE_WAIT_DF2,
    STAGE_FILTER2,
    STAGE_SOLVE2
  } stage_t;

  stage_t     stage;
  logic       user_pending;
  logic       late_now;
  logic       filter_late;
  logic       solve_aborted;
  logic       solve_abort_due;
  logic       filter_go;
  logic       filter_go_field;
  logic [1:0] field_late;
  logic       detector_flag;
  logic [7:0] user_mask;

  assign max_users = MAX_USERS;

  // ===========================================================================
  // Memory initialization after reset
  // ===========================================================================

  logic       init_active;
  logic       ports_ready;
  logic [8:0] init_word;
  mem_req_t   init_wgt_req;
  mem_req_t   init_cov_req;

  // u_cov is cleared and u_wgt words 0 to 127 get unit beams: word 8k + a
  // of each set holds 256 + 0j where a = k, zero elsewhere.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_active  <= 1'b1;
      init_word    <= '0;
      init_wgt_req <= '0;
      init_cov_req <= '0;
    end else if (init_active) begin
      init_cov_req.en    <= 1'b1;
      init_cov_req.we    <= 1'b1;
      init_cov_req.wmask <= 4'hF;
      init_cov_req.addr  <= {2'd0, init_word};
      init_cov_req.wdata <= '0;
      init_wgt_req.en    <= (init_word[8:7] == 2'd0);
      init_wgt_req.we    <= (init_word[8:7] == 2'd0);
      init_wgt_req.wmask <= {4{init_word[8:7] == 2'd0}};
      init_wgt_req.addr  <= {2'd0, init_word};
      init_wgt_req.wdata <= (init_word[8:7] == 2'd0 && init_word[5:3] == init_word[2:0]) ? 32'h0000_0100 : 32'h0000_0000;
      init_word          <= init_word + 9'd1;
      if (init_word == 9'd511) begin
        init_active <= 1'b0;
      end
    end else begin
      init_wgt_req <= '0;
      init_cov_req <= '0;
    end
  end

  assign ports_ready = !init_active;

  // ===========================================================================
  // Slot start
  // ===========================================================================

  // The markers from ant_rx come a cycle after the beat met the enable, so
  // the slot's mode follows from whether its first chip was accepted.

  logic       ready_q;
  logic       slot_first;
  logic       field_first;
  logic       expect_slot;
  slot_mode_t mode_q;
  slot_mode_t mode_next;
  logic       slot_running;
  logic       sync_needed;
  logic       first_served;
  logic       slot_flag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ports_ready;
    end
  end

  assign slot_first  = slot_start && ready_q;
  assign field_first = (slot_start || df2_start) && ready_q;

  always_comb begin
    mode_next = mode_q;
    if (slot_first) begin
      if (!chip_valid) begin
        mode_next = MODE_IDLE;
      end else if (sync_needed) begin
        mode_next = MODE_SYNC;
      end else begin
        mode_next = MODE_SERVE;
      end
    end
  end

  // A slot's first chip is taken only while COMMIT is set. Other chips are
  // taken while the slot runs, and only first chips can open a field.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_slot <= 1'b1;
    end else if (slot_first) begin
      expect_slot <= 1'b0;
    end else if ((df2_start && ready_q && !chip_valid) || (field_end && chip_field)) begin
      expect_slot <= 1'b1;
    end
  end

  assign slot_running = (mode_q == MODE_SYNC) || (mode_q == MODE_SERVE);
  assign chip_enable  = ports_ready && (expect_slot ? commit : slot_running);

  // ===========================================================================
  // Slot timer and slot mode
  // ===========================================================================

  logic [15:0] slot_timer;
  logic        deadline;
  logic        slot_started;

  assign deadline = (slot_timer == DEADLINE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_timer   <= '0;
      slot_started <= 1'b0;
    end else if (slot_first) begin
      slot_timer   <= 16'd1;
      slot_started <= 1'b1;
    end else if (slot_timer != 16'hFFFF) begin
      slot_timer <= slot_timer + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_q       <= MODE_NONE;
      sync_needed  <= 1'b1;
      first_served <= 1'b0;
      slot_flag    <= 1'b0;
      slot_parity  <= 1'b0;
      slot_cfg     <= '0;
    end else begin
      mode_q <= mode_next;
      if (slot_first) begin
        if (mode_next == MODE_IDLE) begin
          sync_needed <= 1'b1;
        end else begin
          slot_parity <= start_parity;
          slot_cfg    <= cfg;
          if (cfg.users == 4'd0) begin
            slot_cfg.users <= 4'd1;
          end
          if (cfg.users > MAX_USERS) begin
            slot_cfg.users <= MAX_USERS;
          end
        end
        if (mode_next == MODE_SERVE) begin
          slot_flag    <= first_served;
          first_served <= 1'b0;
        end
      end else if (mode_q == MODE_SYNC && deadline) begin
        sync_needed  <= 1'b0;
        first_served <= 1'b1;
      end
      if (late_now) begin
        slot_flag <= 1'b1;
      end
    end
  end

  assign running           = slot_running;
  assign synchronizing     = sync_needed;
  assign estimates_discard = (mode_q == MODE_SYNC) && sync_needed;

  // ===========================================================================
  // Field tracking
  // ===========================================================================

  logic       field_opened;
  logic       field_active;
  logic       field_index;
  logic       field_served;
  logic       field_complete;
  logic [6:0] drain_count;
  logic       drain_index;
  logic       drain_active;
  logic       field_ready_event;
  logic [1:0] field_pending;
  logic [1:0] field_ready;
  logic [1:0] field_overrun;

  // A field ends with its last chip, or early when another field starts.
  // Only fields of served slots are detected.
  assign field_opened   = chip_valid && (slot_start || df2_start);
  assign field_complete = field_active && field_served && (field_end || field_first);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_active <= 1'b0;
      field_index  <= 1'b0;
      field_served <= 1'b0;
    end else if (field_opened) begin
      field_active <= 1'b1;
      field_index  <= chip_field;
      field_served <= (mode_next == MODE_SERVE);
    end else if (field_end || field_first) begin
      field_active <= 1'b0;
    end
  end

  // The last words of a field pass the combiner and the write queue before
  // the matched filter may read them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_count  <= '0;
      drain_index  <= 1'b0;
    end else if (field_complete) begin
      drain_active <= 1'b1;
      drain_count  <= 7'(FIELD_DRAIN - 1);
      drain_index  <= field_index;
    end else if (drain_active) begin
      drain_count <= drain_count - 7'd1;
      if (drain_count == 7'd0) begin
        drain_active <= 1'b0;
      end
    end
  end

  assign field_ready_event = drain_active && (drain_count == 7'd0);

  // ===========================================================================
  // Task order
  // ===========================================================================

  // The next field's filter must start: the solve in progress is abandoned.
  // DF1 is solved until just before DF2's latest filter start. DF2 is solved
  // until DF1 is ready, because the per-user task runs between them.
  always_comb begin
    solve_abort_due = 1'b0;
    if (stage == STAGE_SOLVE1 && field_ready[1] && (field_overrun[1] || slot_timer >= SOLVE1_LATEST)) begin
      solve_abort_due = 1'b1;
    end
    if (stage == STAGE_SOLVE2 && field_ready[0]) begin
      solve_abort_due = 1'b1;
    end
  end

  always_comb begin
    filter_go       = 1'b0;
    filter_go_field = 1'b0;
    if (stage == STAGE_WAIT_DF1 && field_ready[0]) begin
      filter_go = 1'b1;
    end
    if (stage == STAGE_WAIT_DF2 && field_ready[1]) begin
      filter_go       = 1'b1;
      filter_go_field = 1'b1;
    end
  end

  // Late once the next field has begun, or past the latest start in the slot
  always_comb begin
    filter_late = field_overrun[filter_go_field];
    if (!filter_go_field && slot_timer > FILTER1_LATEST) begin
      filter_late = 1'b1;
    end
    if (filter_go_field && slot_timer > FILTER2_LATEST) begin
      filter_late = 1'b1;
    end
  end

  // Late: a user of the slot left without new weights
  always_comb begin
    for (int k = 0; k < USERS; k++) begin
      user_mask[k] = (4'(k) < slot_cfg.users);
    end
  end

  always_comb begin
    late_now = 1'b0;
    if (stage == STAGE_WAIT_SLOT && user_pending && !slot_first && slot_timer >= DEADLINE) begin
      late_now = 1'b1;
    end
    if (stage == STAGE_USER && user_done && (user_updated & user_mask) != user_mask) begin
      late_now = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_pending <= '0;
      field_ready   <= '0;
      field_overrun <= '0;
    end else begin
      for (int f = 0; f < 2; f++) begin
        if (field_complete && field_index == 1'(f)) begin
          field_pending[f] <= 1'b1;
        end
        if (field_first && (field_pending[f] || (field_complete && field_index == 1'(f)))) begin
          field_overrun[f] <= 1'b1;
        end
        if (field_ready_event && drain_index == 1'(f)) begin
          field_ready[f] <= 1'b1;
        end
        if (filter_go && filter_go_field == 1'(f)) begin
          field_pending[f] <= 1'b0;
          field_ready[f]   <= 1'b0;
          field_overrun[f] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage          <= STAGE_WAIT_SLOT;
      user_pending   <= 1'b0;
      user_start     <= 1'b0;
      user_abort     <= 1'b0;
      filter_start   <= 1'b0;
      gram_start     <= 1'b0;
      cholesky_start <= 1'b0;
      solve_start    <= 1'b0;
      solve_abort    <= 1'b0;
      solve_field    <= 1'b0;
      solve_aborted  <= 1'b0;
      field_late     <= '0;
      detector_flag  <= 1'b0;
      detector_cfg   <= '0;
    end else begin
      user_start     <= 1'b0;
      user_abort     <= 1'b0;
      filter_start   <= 1'b0;
      gram_start     <= 1'b0;
      cholesky_start <= 1'b0;
      solve_start    <= 1'b0;
      solve_abort    <= 1'b0;

      if (slot_first) begin
        user_pending <= (mode_next == MODE_SERVE);
      end

      case (stage)
        STAGE_WAIT_SLOT: begin
          if (user_pending && !slot_first) begin
            user_pending <= 1'b0;
            if (slot_timer >= DEADLINE) begin
              stage <= STAGE_WAIT_DF1;
            end else begin
              user_start <= 1'b1;
              stage      <= STAGE_USER;
            end
          end
        end
        STAGE_USER: begin
          if (deadline && !user_done) begin
            user_abort <= 1'b1;
          end
          if (user_done) begin
            stage <= STAGE_WAIT_DF1;
          end
        end
        STAGE_WAIT_DF1: begin
          if (filter_go) begin
            filter_start     <= 1'b1;
            field_late[0]    <= filter_late;
            detector_cfg     <= slot_cfg;
            detector_flag    <= slot_flag;
            stage            <= STAGE_FILTER1;
          end else if (slot_first && !field_active && !field_pending[0]) begin
            stage <= STAGE_WAIT_SLOT;
          end
        end
        STAGE_FILTER1: begin
          if (filter_done) begin
            gram_start <= 1'b1;
            stage      <= STAGE_GRAM;
          end
        end
        STAGE_GRAM: begin
          if (gram_done) begin
            cholesky_start <= 1'b1;
            stage          <= STAGE_CHOLESKY;
          end
        end
        STAGE_CHOLESKY: begin
          if (cholesky_done) begin
            solve_start   <= 1'b1;
            solve_field   <= 1'b0;
            solve_aborted <= 1'b0;
            stage         <= STAGE_SOLVE1;
          end
        end
        STAGE_SOLVE1: begin
          if (solve_abort_due && !solve_aborted && !solve_done) begin
            solve_abort   <= 1'b1;
            solve_aborted <= 1'b1;
          end
          if (solve_done) begin
            stage <= STAGE_WAIT_DF2;
          end
        end
        STAGE_WAIT_DF2: begin
          if (filter_go) begin
            filter_start  <= 1'b1;
            field_late[1] <= filter_late;
            stage         <= STAGE_FILTER2;
          end else if (slot_first && !field_active && !field_pending[1]) begin
            stage <= STAGE_WAIT_SLOT;
          end
        end
        STAGE_FILTER2: begin
          if (filter_done) begin
            solve_start   <= 1'b1;
            solve_field   <= 1'b1;
            solve_aborted <= 1'b0;
            stage         <= STAGE_SOLVE2;
          end
        end
        STAGE_SOLVE2: begin
          if (solve_abort_due && !solve_aborted && !solve_done) begin
            solve_abort   <= 1'b1;
            solve_aborted <= 1'b1;
          end
          if (solve_done) begin
            stage <= STAGE_WAIT_SLOT;
          end
        end
        default: begin
          stage <= STAGE_WAIT_SLOT;
        end
      endcase
    end
  end

  assign solve_flag = detector_flag || field_late[solve_field];

  // ===========================================================================
  // Weight set select
  // ===========================================================================

  logic [7:0] updated_q;
  logic       load_after_init;

  // New weights become current once the slot's DF2 has been combined
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      updated_q       <= '0;
      weight_select   <= '0;
      weights_load    <= 1'b0;
      load_after_init <= 1'b1;
    end else begin
      weights_load <= 1'b0;
      if (init_active == 1'b0 && load_after_init) begin
        weights_load    <= 1'b1;
        load_after_init <= 1'b0;
      end
      if (stage == STAGE_USER && user_done) begin
        updated_q <= user_updated;
      end
      if (field_ready_event && drain_index) begin
        weight_select <= weight_select ^ updated_q;
        updated_q     <= '0;
        weights_load  <= 1'b1;
      end
    end
  end

  // ===========================================================================
  // Lane and memory merge
  // ===========================================================================

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_ops[i]  = user_ops[i] | filter_ops[i] | gram_ops[i] | cholesky_ops[i] | solve_ops[i];
      lane_taps[i] = filter_taps[i] | gram_taps[i];
    end
  end

  assign wgt_req   = init_wgt_req | user_wgt_req | combiner_wgt_req;
  assign cov_req   = init_cov_req | user_cov_req | filter_cov_req | gram_cov_req;
  assign chol_req  = filter_chol_req | gram_chol_req | cholesky_chol_req | solve_chol_req;
  assign spare_req = gram_spare_req | cholesky_spare_req;

  // ===========================================================================
  // Clock gate enables
  // ===========================================================================

  logic       any_busy;
  logic       any_start;
  logic [3:0] lane_hold;
  logic [5:0] combiner_hold;

  assign any_busy  = user_busy || filter_busy || gram_busy || cholesky_busy || solve_busy;
  assign any_start = user_start || filter_start || gram_start || cholesky_start || solve_start;

  // Lanes run on while results of the last operations are in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_hold <= '0;
    end else if (any_busy || any_start) begin
      lane_hold <= 4'(LANE_DRAIN);
    end else if (lane_hold != 4'd0) begin
      lane_hold <= lane_hold - 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      combiner_hold <= '0;
    end else if (chip_valid) begin
      combiner_hold <= 6'(COMBINER_CHIP);
    end else if (combiner_hold != 6'd0) begin
      combiner_hold <= combiner_hold - 6'd1;
    end
  end

  assign lanes_enable    = any_busy || any_start || (lane_hold != 4'd0);
  assign combiner_enable = chip_valid || weights_load || combiner_loading || (combiner_hold != 6'd0);
  assign gram_enable     = gram_start || gram_busy || gram_done;
  assign cholesky_enable = cholesky_start || cholesky_busy || cholesky_done;
  assign solve_enable    = solve_start || solve_busy || solve_done || solve_abort;

  // ===========================================================================
  // Status counters
  // ===========================================================================

  logic [15:0] busy_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count      <= '0;
      late_estimates  <= '0;
      late_filter     <= '0;
      dropped_symbols <= '0;
      dropped_weights <= '0;
      slot_busy       <= '0;
      slot_busy_max   <= '0;
      busy_count      <= '0;
    end else begin
      if (slot_first && mode_next != MODE_IDLE) begin
        slot_count <= slot_count + 32'd1;
      end
      if (late_now && late_estimates != 16'hFFFF) begin
        late_estimates <= late_estimates + 16'd1;
      end
      if (filter_go && filter_late && late_filter != 16'hFFFF) begin
        late_filter <= late_filter + 16'd1;
      end
      if (symbols_dropped != 9'd0) begin
        if ({1'b0, dropped_symbols} + 17'(symbols_dropped) > 17'h0FFFF) begin
          dropped_symbols <= 16'hFFFF;
        end else begin
          dropped_symbols <= dropped_symbols + 16'(symbols_dropped);
        end
      end
      if (weights_dropped && dropped_weights != 16'hFFFF) begin
        dropped_weights <= dropped_weights + 16'd1;
      end

      // Busy cycles of each slot, counted from one slot start to the next
      if (slot_first) begin
        busy_count <= any_busy ? 16'd1 : 16'd0;
        if (slot_started) begin
          slot_busy <= busy_count;
          if (busy_count > slot_busy_max) begin
            slot_busy_max <= busy_count;
          end
        end
      end else if (any_busy && busy_count != 16'hFFFF) begin
        busy_count <= busy_count + 16'd1;
      end
    end
  end

endmodule
