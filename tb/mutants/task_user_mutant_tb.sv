// -----------------------------------------------------------------------------
// task_user_mutant_tb.sv  task_user against mutant 94 with its lanes
// -----------------------------------------------------------------------------

// The mutated copy is the module task_user_mutant. Both run side by side on
// lanes that answer their own operations, with every ITERATIONS and USERS
// value in turn, configuration held through a task as the slot shadow is,
// estimates at random gaps, random memory words and lane sums, and an abort
// at a random cycle in a quarter of the tasks.
module task_user_mutant_tb;
  import bfjd_pkg::*;

  localparam int LANES = 3;
  localparam int TASKS = 512;

  localparam logic [3:0] S_IDLE = 4'd0;
  localparam logic [3:0] S_LOAD = 4'd1;
  localparam logic [3:0] S_ITER = 4'd5;
  localparam logic [2:0] G_IDLE = 3'd0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic                start = 1'b0;
  logic                abort = 1'b0;
  slot_config_t        cfg = '0;
  logic [7:0]          sel = '0;
  logic                slot_parity = 1'b0;
  logic [31:0]         cov_rdata = '0;
  logic [31:0]         wgt_rdata = '0;
  logic                est_valid = 1'b0;
  logic [6:0]          est_index = '0;
  logic [23:0]         est_data = '0;
  logic                est_last = 1'b0;
  logic [ACC_BITS-1:0] sum_re [LANES];
  logic [ACC_BITS-1:0] sum_im [LANES];

  // ===========================================================================
  // Design and mutated copy, each with its own lanes
  // ===========================================================================

  typedef struct packed {
    logic        busy;
    logic        done;
    logic [7:0]  updated;
    mem_req_t    cov_req;
    mem_req_t    wgt_req;
    logic        est_start;
    logic [2:0]  est_user;
    logic        est_parity;
    logic        est_stop;
    logic        push;
    logic [2:0]  push_user;
    logic [2:0]  push_antenna;
    logic [19:0] push_data;
  } outputs_t;

  outputs_t     design_out;
  outputs_t     mutant_out;
  lane_op_t     design_op [LANES];
  lane_op_t     mutant_op [LANES];
  lane_result_t design_result [LANES];
  lane_result_t mutant_result [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    lane_echo u_design_lane (
      .clk (clk), .rst_n (rst_n), .enable (design_out.busy), .op (design_op[l]),
      .re (sum_re[l]), .im (sum_im[l]), .result (design_result[l])
    );
    lane_echo u_mutant_lane (
      .clk (clk), .rst_n (rst_n), .enable (mutant_out.busy), .op (mutant_op[l]),
      .re (sum_re[l]), .im (sum_im[l]), .result (mutant_result[l])
    );
  end

  task_user #(.LANES(LANES)) u_design (
    .clk, .rst_n, .start, .abort, .busy(design_out.busy), .done(design_out.done), .cfg, .sel,
    .slot_parity, .updated(design_out.updated), .lane_op(design_op), .lane_result(design_result),
    .cov_req(design_out.cov_req), .cov_rdata, .wgt_req(design_out.wgt_req), .wgt_rdata,
    .est_start(design_out.est_start), .est_user(design_out.est_user), .est_parity(design_out.est_parity),
    .est_stop(design_out.est_stop), .est_valid, .est_index, .est_data, .est_last,
    .push(design_out.push), .push_user(design_out.push_user), .push_antenna(design_out.push_antenna),
    .push_data(design_out.push_data)
  );

  task_user_mutant #(.LANES(LANES)) u_mutant (
    .clk, .rst_n, .start, .abort, .busy(mutant_out.busy), .done(mutant_out.done), .cfg, .sel,
    .slot_parity, .updated(mutant_out.updated), .lane_op(mutant_op), .lane_result(mutant_result),
    .cov_req(mutant_out.cov_req), .cov_rdata, .wgt_req(mutant_out.wgt_req), .wgt_rdata,
    .est_start(mutant_out.est_start), .est_user(mutant_out.est_user), .est_parity(mutant_out.est_parity),
    .est_stop(mutant_out.est_stop), .est_valid, .est_index, .est_data, .est_last,
    .push(mutant_out.push), .push_user(mutant_out.push_user), .push_antenna(mutant_out.push_antenna),
    .push_data(mutant_out.push_data)
  );

  // ===========================================================================
  // Checks
  // ===========================================================================

  longint cycles;
  int     apart;
  int     fires;
  int     fires_off;
  int     term_live;
  int     users_done;

  always @(posedge clk) begin
    if (rst_n) begin
      cycles <= cycles + 1;
      if (design_out !== mutant_out || design_op !== mutant_op) begin
        if (apart == 0) begin
          $display("cycle %0d: outputs apart", cycles);
        end
        apart <= apart + 1;
      end
      if (u_design.fire && u_design.active) begin
        fires <= fires + 1;
        if (u_design.steps_started != u_design.steps_done + 4'd1) begin
          fires_off <= fires_off + 1;
        end
      end
      if (u_design.state == S_ITER && u_design.gen == G_IDLE && u_design.more_steps
          && u_design.steps_started == u_design.steps) begin
        term_live <= term_live + 1;
      end
      if (design_out.push && design_out.push_antenna == 3'd7) begin
        users_done <= users_done + 1;
      end
    end
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  always @(negedge clk) begin
    cov_rdata <= $urandom;
    wgt_rdata <= $urandom;
    for (int l = 0; l < LANES; l++) begin
      sum_re[l] <= {$urandom, $urandom};
      sum_im[l] <= {$urandom, $urandom};
    end
  end

  // 128 estimate beats of a user after est_start, until est_stop
  initial begin
    forever begin
      @(posedge clk);
      if (design_out.est_start) begin
        for (int beat = 0; beat < 128; beat++) begin
          @(negedge clk);
          est_valid = 1'b0;
          est_last  = 1'b0;
          while ($urandom_range(3) == 0) begin
            @(negedge clk);
          end
          if (design_out.est_stop || !design_out.busy) begin
            break;
          end
          est_valid = 1'b1;
          est_index = 7'(beat);
          est_data  = 24'($urandom);
          est_last  = (beat == 127);
        end
        @(negedge clk);
        est_valid = 1'b0;
        est_last  = 1'b0;
      end
    end
  end

  int abort_at;

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int task_index = 0; task_index < TASKS; task_index++) begin
      cfg            = '0;
      cfg.iterations = 4'(task_index % 16);
      cfg.users      = 4'((task_index / 16) % 10);
      cfg.beam_shift = $urandom;
      cfg.channel_shift = 5'($urandom);
      sel            = 8'($urandom);
      slot_parity    = 1'($urandom);
      abort_at       = ($urandom_range(3) == 0) ? $urandom_range(20000) : -1;

      @(negedge clk);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      for (int wait_cycles = 0; design_out.busy || mutant_out.busy; wait_cycles++) begin
        abort = (wait_cycles == abort_at);
        @(negedge clk);
        if (wait_cycles > 200000) begin
          $display("MUTANT FAIL: task %0d does not end", task_index);
          $finish;
        end
      end
      abort = 1'b0;
      repeat ($urandom_range(8)) @(negedge clk);
    end

    $display("tasks %0d, users finished %0d, cycles %0d", TASKS, users_done, cycles);
    $display("fires %0d, fires without steps_started = steps_done + 1: %0d", fires, fires_off);
    $display("cycles in which the mutated term could act: %0d, cycles with outputs apart: %0d", term_live, apart);
    if (apart == 0 && term_live == 0 && fires_off == 0 && fires > 0) begin
      $display("MUTANT PASS: no difference");
    end else begin
      $display("MUTANT FAIL");
    end
    $finish;
  end

endmodule
