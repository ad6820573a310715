// -----------------------------------------------------------------------------
// task_user.sv            Covariance, power iteration and effective channels
// -----------------------------------------------------------------------------

module task_user
  import bfjd_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  // Task control
  input  logic         start,
  /* verilator lint_off SYMRSVDWORD */
  input  logic         abort,
  /* verilator lint_on SYMRSVDWORD */
  output logic         busy,
  output logic         done,
  // The codes are for the detector
  /* verilator lint_off UNUSEDSIGNAL */
  input  slot_config_t cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]   sel,
  input  logic         slot_parity,
  output logic [7:0]   updated,

  // Lanes
  output lane_op_t     lane_op [LANES],
  input  lane_result_t lane_result [LANES],

  // Memories
  output mem_req_t     cov_req,
  input  logic [31:0]  cov_rdata,
  output mem_req_t     wgt_req,
  input  logic [31:0]  wgt_rdata,

  // Estimate receiver
  output logic         est_start,
  output logic [2:0]   est_user,
  output logic         est_parity,
  output logic         est_stop,
  input  logic         est_valid,
  input  logic [6:0]   est_index,
  input  logic [23:0]  est_data,
  input  logic         est_last,

  // Weight transmitter
  output logic         push,
  output logic [2:0]   push_user,
  output logic [2:0]   push_antenna,
  output logic [19:0]  push_data
);

  localparam logic [1:0] KIND_COV  = 2'd1;
  localparam logic [1:0] KIND_ITER = 2'd2;
  localparam logic [1:0] KIND_EFF  = 2'd3;

  // Each lane holds SLOTS rows of R16 (or beams of weights), 8 words each,
  // and at least one covariance row of 16 taps.
  localparam int ROWS   = 8;
  localparam int SLOTS  = (ROWS + LANES - 1) / LANES;
  localparam int DEPTH  = (8 * SLOTS > TAPS) ? 8 * SLOTS : TAPS;
  localparam int GROUPS = DEPTH / 8;
  localparam int EW     = $clog2(DEPTH);
  localparam int GW     = EW - 3;
  localparam int LW     = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int STAGES = MEM_READ_LATENCY + 1;

  typedef struct packed {
    logic             valid;
    logic             read;
    logic             from_cov;
    logic [LANES-1:0] op;
    logic [LANES-1:0] load;
    logic [LANES-1:0] rotate;
    logic             short_loop;
    logic             first;
    logic             last;
    logic             conj_a;
    logic             a_stream;
    logic             b_stream;
    logic             b_v;
    logic             b_fresh;
    logic             vload;
    logic [2:0]       va;
    logic [2:0]       vj;
    logic [7:0]       tag;
  } step_t;

  typedef enum logic [3:0] {
    S_IDLE,
    S_LOAD,
    S_COV_WAIT,
    S_COV,
    S_FILL,
    S_ITER,
    S_EFF,
    S_LAST_DRAIN
  } state_t;

  typedef enum logic [2:0] {
    G_IDLE,
    G_COV,
    G_FILL,
    G_ELOAD,
    G_EFF
  } gen_t;

  state_t                state;
  gen_t                  gen;
  logic                  active;
  logic                  closing;
  logic                  drained;
  logic [3:0]            users;
  logic [3:0]            steps;
  logic [2:0]            user_load;
  logic [2:0]            user_work;
  logic [3:0]            steps_started;
  logic [3:0]            steps_done;
  logic                  weights_done;
  logic                  fire;
  logic                  norm_valid;
  logic [127:0]          norm_re;
  logic [127:0]          norm_im;
  logic [2:0]            zero_index;
  logic [8*ACC_BITS-1:0] u_re;
  logic [8*ACC_BITS-1:0] u_im;
  logic                  more_steps;
  logic                  final_step;
  logic                  w_active;
  logic [2:0]            w_antenna;
  logic                  st_active;
  logic [EW-1:0]         st_count;
  logic                  pipe_busy;
  logic                  results_busy;
  logic [5:0]            outstanding;
  logic [63:0]           written;
  logic                  write_next;

  assign active     = state != S_IDLE;
  assign busy       = state != S_IDLE;
  assign users      = (cfg.users > 4'd8) ? 4'd8 : cfg.users;
  assign steps      = (cfg.iterations == 4'd0) ? 4'd1 : cfg.iterations;
  assign drained    = outstanding == '0 && !results_busy && !pipe_busy
                      && gen == G_IDLE && !st_active;

  // normalize answers in the cycle after fire, so the next step starts from
  // fire and its first operation takes v[0] straight from normalize
  assign more_steps = active && fire && steps_done + 4'd1 < steps;
  assign final_step = active && norm_valid && steps_done + 4'd1 == steps;

  // ===========================================================================
  // Operand sequence
  // ===========================================================================

  // One step a cycle: the memory read (if any) and what the lanes do with the
  // word when it arrives MEM_READ_LATENCY + 1 cycles later.
  logic [2:0]    g_base;
  logic [2:0]    g_row;
  logic [3:0]    g_tap;
  logic [2:0]    g_word;
  logic [GW-1:0] g_group;
  logic [LW-1:0] g_lane;
  logic          g_stall;
  logic          g_lead;
  logic [3:0]    g_va;
  logic          g_blocked;
  logic          g_read_wgt;
  logic          g_read_cov;
  logic [7:0]    g_address;
  logic [7:0]    g_wgt_address;
  step_t         g_step;
  logic [3:0]    g_lane_row;
  logic [3:0]    g_lane_index [LANES];

  always_comb begin
    g_lane_row = 4'(g_lane) + 4'(LANES) * 4'(g_group);
    for (int l = 0; l < LANES; l++) begin
      g_lane_index[l] = 4'(l) + ((gen == G_COV) ? {1'b0, g_base} : 4'(LANES) * 4'(g_group));
    end
  end

  always_comb begin
    g_step     = '0;
    g_read_wgt = 1'b0;
    g_read_cov = 1'b0;
    g_address  = '0;
    case (gen)
      // estimates of row j, tap by tap, against the rows held in the banks
      G_COV: begin
        g_read_wgt = 1'b1;
        g_address  = {1'b1, g_tap, g_row};
        for (int l = 0; l < LANES; l++) begin
          g_step.op[l]     = g_lane_index[l] < 4'd8 && g_lane_index[l][2:0] <= g_row;
          g_step.load[l]   = g_lane_index[l] < 4'd8 && g_lane_index[l][2:0] == g_row;
          g_step.rotate[l] = g_step.op[l] && !g_step.load[l];
        end
        g_step.short_loop = 1'b1;
        g_step.first      = g_tap == 4'd0;
        g_step.last       = g_tap == 4'd15;
        g_step.conj_a     = 1'b1;
        g_step.a_stream   = 1'b1;
        g_step.tag        = {KIND_COV, g_base, g_row};
      end

      // First step, reading R16 into the banks as it goes. The start vector
      // w_k * 2^6 comes from u_wgt alongside, v[0] one step ahead.
      G_FILL: begin
        g_read_wgt   = g_va < 4'd8;
        g_step.vload = g_va < 4'd8;
        g_step.va    = g_va[2:0];
        if (!g_lead) begin
          g_read_cov          = g_lane_row < 4'd8;
          g_address           = {2'd0, g_lane_row[2:0], g_word};
          g_step.read         = g_lane_row < 4'd8;
          g_step.from_cov     = 1'b1;
          g_step.load[g_lane] = 1'b1;
          g_step.op[g_lane]   = g_lane_row < 4'd8;
          g_step.a_stream     = 1'b1;
          g_step.b_v          = 1'b1;
          g_step.vj           = g_word;
          g_step.first        = g_word == 3'd0;
          g_step.last         = g_word == 3'd7;
          g_step.tag          = {KIND_ITER, 4'd0, 2'(g_group)};
        end
      end

      // current weights of every beam into the banks
      G_ELOAD: begin
        g_read_wgt          = g_lane_row < 4'd8;
        g_address           = {1'b0, sel[g_lane_row[2:0]], g_lane_row[2:0], g_word};
        g_step.load[g_lane] = 1'b1;
      end

      // estimates, antenna by antenna, against the weights in the banks
      G_EFF: begin
        g_read_wgt = 1'b1;
        g_address  = {1'b1, g_tap, g_word};
        for (int l = 0; l < LANES; l++) begin
          g_step.op[l]     = g_lane_index[l] < 4'd8;
          g_step.rotate[l] = 1'b1;
        end
        g_step.b_stream = 1'b1;
        g_step.conj_a   = 1'b1;
        g_step.first    = g_word == 3'd0;
        g_step.last     = g_word == 3'd7;
        g_step.tag      = {KIND_EFF, 2'(g_group), g_tap};
      end

      default: begin
      end
    endcase
    if (gen != G_FILL) begin
      g_step.read = g_read_wgt;
    end
    g_step.valid  = gen != G_IDLE;
    g_wgt_address = (gen == G_FILL) ? {1'b0, sel[user_work], user_work, g_va[2:0]} : g_address;
  end

  // The weight writer owns the u_wgt port while it runs. A filling read
  // waits for its R16 word to be written and leaves the u_cov port to the
  // result writer.
  assign g_blocked = write_next || (g_lane_row < 4'd8 && !written[{g_lane_row[2:0], g_word}]);
  assign g_stall   = (w_active && (gen == G_ELOAD || gen == G_EFF))
                     || (gen == G_FILL && !g_lead && g_blocked);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gen     <= G_IDLE;
      g_lead  <= 1'b0;
      g_va    <= 4'd8;
      g_base  <= '0;
      g_row   <= '0;
      g_tap   <= '0;
      g_word  <= '0;
      g_group <= '0;
      g_lane  <= '0;
    end else if (!active) begin
      gen <= G_IDLE;
    end else if (state == S_COV_WAIT && drained) begin
      gen    <= G_COV;
      g_base <= '0;
      g_row  <= '0;
      g_tap  <= '0;
    end else if (state == S_ITER && gen == G_IDLE && !more_steps && steps_started == steps
                 && (!st_active || st_count == EW'(DEPTH - 2 - MEM_READ_LATENCY))) begin
      gen     <= G_ELOAD;
      g_lead  <= 1'b0;
      g_va    <= 4'd8;
      g_word  <= '0;
      g_group <= '0;
      g_lane  <= '0;
    end else if (!g_stall) begin
      case (gen)
        G_COV: begin
          g_tap <= g_tap + 4'd1;
          if (g_tap == 4'd15) begin
            if (g_row != 3'd7) begin
              g_row <= g_row + 3'd1;
            end else if ({1'b0, g_base} + 4'(LANES) < 4'd8) begin
              g_base <= g_base + 3'(LANES);
              g_row  <= g_base + 3'(LANES);
            end else begin
              gen     <= G_FILL;
              g_lead  <= 1'b1;
              g_va    <= '0;
              g_word  <= '0;
              g_group <= '0;
              g_lane  <= '0;
            end
          end
        end

        G_FILL, G_ELOAD: begin
          if (g_va < 4'd8) begin
            g_va <= g_va + 4'd1;
          end
          g_lead <= 1'b0;
          if (!g_lead) begin
            g_lane <= (g_lane == LW'(LANES - 1)) ? '0 : g_lane + LW'(1);
            if (g_lane == LW'(LANES - 1)) begin
              g_word <= g_word + 3'd1;
              if (g_word == 3'd7) begin
                g_group <= g_group + GW'(1);
                if (g_group == GW'(GROUPS - 1)) begin
                  gen     <= (gen == G_ELOAD) ? G_EFF : G_IDLE;
                  g_group <= '0;
                  g_tap   <= '0;
                end
              end
            end
          end
        end

        G_EFF: begin
          g_word <= g_word + 3'd1;
          if (g_word == 3'd7) begin
            g_group <= (g_group == GW'(GROUPS - 1)) ? '0 : g_group + GW'(1);
            if (g_group == GW'(GROUPS - 1)) begin
              g_tap <= g_tap + 4'd1;
              if (g_tap == 4'd15) begin
                gen <= G_IDLE;
              end
            end
          end
        end

        default: begin
        end
      endcase
    end
  end

  // ===========================================================================
  // Step delay line
  // ===========================================================================

  // step[0] goes with the request; step[MEM_READ_LATENCY] with the read word
  // in the macro's capture register.
  step_t       step [STAGES];
  // The read fields of a step are spent at the transport register
  /* verilator lint_off UNUSEDSIGNAL */
  step_t       step_op;
  /* verilator lint_on UNUSEDSIGNAL */
  step_t       st_step;
  logic [31:0] stream;
  logic [19:0] vword;
  logic [EW-1:0] st_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < STAGES; i++) begin
        step[i] <= '0;
      end
    end else if (!active) begin
      for (int i = 0; i < STAGES; i++) begin
        step[i] <= '0;
      end
    end else begin
      step[0] <= g_stall ? '0 : g_step;
      for (int i = 1; i < STAGES; i++) begin
        step[i] <= step[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step[MEM_READ_LATENCY].read) begin
      stream <= step[MEM_READ_LATENCY].from_cov ? cov_rdata : wgt_rdata;
    end
    if (step[MEM_READ_LATENCY].vload) begin
      vword <= {wgt_rdata[25:16], wgt_rdata[9:0]};
    end
  end

  // Later steps of the iteration read nothing and enter at the lanes, as soon
  // as the normalize hands over v.
  assign st_index = more_steps ? '0 : st_count;

  always_comb begin
    st_step = '0;
    if (more_steps || st_active) begin
      st_step.valid = 1'b1;
      for (int l = 0; l < LANES; l++) begin
        st_step.op[l]     = 4'(l) + 4'(LANES) * 4'(st_index[EW-1:3]) < 4'd8;
        st_step.rotate[l] = 1'b1;
      end
      st_step.b_v     = 1'b1;
      st_step.b_fresh = more_steps;
      st_step.vj      = st_index[2:0];
      st_step.first = st_index[2:0] == 3'd0;
      st_step.last  = st_index[2:0] == 3'd7;
      st_step.tag   = {KIND_ITER, 4'd0, 2'(st_index[EW-1:3])};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_active <= 1'b0;
      st_count  <= '0;
      step_op   <= '0;
    end else if (!active) begin
      st_active <= 1'b0;
      st_count  <= '0;
      step_op   <= '0;
    end else begin
      step_op <= step[STAGES - 1] | st_step;
      if (more_steps) begin
        st_active <= 1'b1;
        st_count  <= EW'(1);
      end else if (st_active) begin
        st_count <= st_count + EW'(1);
        if (st_count == EW'(DEPTH - 1)) begin
          st_active <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    pipe_busy = step_op.valid || st_active;
    for (int i = 0; i < STAGES; i++) begin
      pipe_busy = pipe_busy || step[i].valid;
    end
  end

  // ===========================================================================
  // Banks and lane operations
  // ===========================================================================

  logic [31:0] head [LANES];
  logic [31:0] v [8];
  logic [31:0] a_word [LANES];
  logic [31:0] b_word [LANES];
  logic [3:0]  issued;

  for (genvar l = 0; l < LANES; l++) begin : g_lane_bank
    user_bank #(
      .DEPTH (DEPTH)
    ) u_bank (
      .clk        (clk),
      .load       (active && step_op.load[l]),
      .rotate     (active && step_op.rotate[l]),
      .short_loop (step_op.short_loop),
      .word       (stream),
      .head       (head[l])
    );

    assign a_word[l] = step_op.a_stream ? stream : head[l];
    assign b_word[l] = step_op.b_fresh ? {norm_im[15:0], norm_re[15:0]}
                     : step_op.b_v ? v[step_op.vj]
                     : (step_op.b_stream || step_op.load[l]) ? stream : head[l];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_op[l] <= '0;
      end else if (active && step_op.op[l]) begin
        lane_op[l] <= '{
          valid:     1'b1,
          first:     step_op.first,
          last:      step_op.last,
          acc:       1'b0,
          conj_a:    step_op.conj_a,
          negate:    1'b0,
          a_code:    1'b0,
          b_code:    1'b0,
          scale_a:   1'b0,
          code_bank: 1'b0,
          code_n:    5'd0,
          a_re:      a_word[l][15:0],
          a_im:      a_word[l][31:16],
          b_re:      b_word[l][15:0],
          b_im:      b_word[l][31:16],
          tag:       step_op.tag
        };
      end else begin
        lane_op[l] <= '0;
      end
    end
  end

  // Chains that still owe a result
  logic [3:0] returned;

  always_comb begin
    issued   = '0;
    returned = '0;
    for (int l = 0; l < LANES; l++) begin
      issued   = issued + {3'd0, step_op.op[l] && step_op.last};
      returned = returned + {3'd0, lane_result[l].valid};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (!active) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 6'(issued) - 6'(returned);
    end
  end

  // ===========================================================================
  // Iteration vector
  // ===========================================================================

  // The iteration keeps no exponent, so the shift goes unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]            norm_shift;
  /* verilator lint_on UNUSEDSIGNAL */

  normalize u_normalize (
    .clk        (clk),
    .rst_n      (rst_n),
    .valid      (fire),
    .u_re       (u_re),
    .u_im       (u_im),
    .zero_index (zero_index),
    .out_valid  (norm_valid),
    .v_re       (norm_re),
    .v_im       (norm_im),
    .shift      (norm_shift)
  );

  // v = w * 2^6 at the start, then the normalized step
  always_ff @(posedge clk) begin
    if (active && step_op.vload) begin
      v[step_op.va] <= {vword[19:10], 6'd0, vword[9:0], 6'd0};
    end
    if (active && norm_valid) begin
      for (int a = 0; a < 8; a++) begin
        v[a] <= {norm_im[16*a +: 16], norm_re[16*a +: 16]};
      end
    end
  end

  // ===========================================================================
  // Results
  // ===========================================================================

  mem_req_t result_req;
  mem_req_t read_req;

  user_results #(
    .LANES (LANES)
  ) u_results (
    .clk           (clk),
    .rst_n         (rst_n),
    .enable        (active),
    .search_start  (state == S_COV_WAIT),
    .user          (user_work),
    .beam_shift    (cfg.beam_shift),
    .channel_shift (cfg.channel_shift),
    .lane_result   (lane_result),
    .busy          (results_busy),
    .fire          (fire),
    .u_re          (u_re),
    .u_im          (u_im),
    .zero_index    (zero_index),
    .written       (written),
    .write_next    (write_next),
    .cov_req       (result_req)
  );

  // ===========================================================================
  // Weights out
  // ===========================================================================

  // w = sat_10(rnd(v, 6))
  function automatic logic [9:0] round_weight(input logic signed [15:0] value);
    logic signed [10:0] y;
    logic signed [11:0] sum;
    y   = 11'(value >>> 5);
    sum = {y[10], y} + 12'sd1;
    if (y >= 11'sd1021) begin
      round_weight = 10'd511;
    end else if (y <= -11'sd1022) begin
      round_weight = -10'sd511;
    end else begin
      round_weight = 10'(sum >>> 1);
    end
  endfunction

  logic [9:0] w_re;
  logic [9:0] w_im;

  assign w_re = round_weight(v[w_antenna][15:0]);
  assign w_im = round_weight(v[w_antenna][31:16]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_active     <= 1'b0;
      w_antenna    <= '0;
      push         <= 1'b0;
      push_user    <= '0;
      push_antenna <= '0;
      push_data    <= '0;
    end else begin
      push <= 1'b0;
      if (!active) begin
        w_active <= 1'b0;
      end else if (final_step) begin
        w_active  <= 1'b1;
        w_antenna <= '0;
      end else if (w_active) begin
        w_antenna    <= w_antenna + 3'd1;
        w_active     <= w_antenna != 3'd7;
        push         <= 1'b1;
        push_user    <= user_work;
        push_antenna <= w_antenna;
        push_data    <= {w_im, w_re};
      end
    end
  end

  // ===========================================================================
  // Memory requests
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wgt_req  <= '0;
      read_req <= '0;
    end else if (!active) begin
      wgt_req  <= '0;
      read_req <= '0;
    end else begin
      if (w_active) begin
        wgt_req <= '{en: 1'b1, we: 1'b1, wmask: 4'hF,
                     addr: {3'd0, 1'b0, !sel[user_work], user_work, w_antenna},
                     wdata: {{6{w_im[9]}}, w_im, {6{w_re[9]}}, w_re}};
      end else if (g_read_wgt && !g_stall) begin
        wgt_req <= '{en: 1'b1, we: 1'b0, wmask: 4'h0, addr: {3'd0, g_wgt_address}, wdata: '0};
      end else if (state == S_LOAD && est_valid) begin
        wgt_req <= '{en: 1'b1, we: 1'b1, wmask: 4'hF,
                     addr: {3'd0, 1'b1, est_index},
                     wdata: {{4{est_data[23]}}, est_data[23:12], {4{est_data[11]}}, est_data[11:0]}};
      end else begin
        wgt_req <= '0;
      end

      if (g_read_cov && !g_stall) begin
        read_req <= '{en: 1'b1, we: 1'b0, wmask: 4'h0,
                      addr: {2'd0, user_work, g_address[5:0]}, wdata: '0};
      end else begin
        read_req <= '0;
      end
    end
  end

  // The filling reads start only after every covariance write has left, and
  // the effective-channel writes come after the filling, so the two never meet.
  assign cov_req = read_req | result_req;

  // ===========================================================================
  // Task sequence
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= S_IDLE;
      done          <= 1'b0;
      updated       <= '0;
      user_load     <= '0;
      user_work     <= '0;
      steps_started <= '0;
      steps_done    <= '0;
      weights_done  <= 1'b0;
      closing       <= 1'b0;
      est_start     <= 1'b0;
      est_stop      <= 1'b0;
    end else begin
      done      <= 1'b0;
      est_start <= 1'b0;
      est_stop  <= 1'b0;

      if (more_steps) begin
        steps_started <= steps_started + 4'd1;
      end
      if (active && norm_valid) begin
        steps_done <= steps_done + 4'd1;
      end
      if (w_active && w_antenna == 3'd7) begin
        weights_done       <= 1'b1;
        updated[user_work] <= 1'b1;
      end

      // At the deadline no further user is loaded. A user whose estimates
      // are complete is still finished in full, because its effective
      // channels are already overwritten by R16.
      if (abort && state != S_IDLE) begin
        closing <= 1'b1;
      end

      case (state)
        S_IDLE: begin
          if (start) begin
            updated   <= '0;
            user_load <= '0;
            closing   <= abort;
            if (users == 4'd0) begin
              state <= S_LAST_DRAIN;
            end else begin
              state     <= S_LOAD;
              est_start <= 1'b1;
            end
          end
        end

        S_LOAD: begin
          if (est_valid && est_last) begin
            state <= S_COV_WAIT;
          end else if (abort || closing) begin
            state    <= S_LAST_DRAIN;
            est_stop <= 1'b1;
          end
        end

        S_COV_WAIT: begin
          if (drained) begin
            state         <= S_COV;
            user_work     <= user_load;
            weights_done  <= 1'b0;
            steps_started <= 4'd1;
            steps_done    <= '0;
          end
        end

        S_COV: begin
          if (gen != G_COV) begin
            state <= S_FILL;
          end
        end

        S_FILL: begin
          if (gen == G_IDLE) begin
            state <= S_ITER;
          end
        end

        S_ITER: begin
          if (gen != G_IDLE) begin
            state <= S_EFF;
          end
        end

        S_EFF: begin
          if (gen == G_IDLE && weights_done) begin
            if (4'(user_work) + 4'd1 < users && !closing && !abort) begin
              state     <= S_LOAD;
              user_load <= user_work + 3'd1;
              est_start <= 1'b1;
            end else begin
              state <= S_LAST_DRAIN;
            end
          end
        end

        S_LAST_DRAIN: begin
          if (drained) begin
            state <= S_IDLE;
            done  <= 1'b1;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  assign est_user   = user_load;
  assign est_parity = slot_parity;

endmodule
