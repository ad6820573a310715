// -----------------------------------------------------------------------------
// task_solve_proof.sv     task_solve in its lanes, for the proof of mutant 104
// -----------------------------------------------------------------------------

module task_solve_proof
  import bfjd_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic start,
  input logic abort,
  input logic field,
  input logic flag,
  input slot_config_t cfg,
  input logic [ACC_BITS-1:0] result_re [3],
  input logic [ACC_BITS-1:0] result_im [3],
  input logic [31:0] chol_rdata,
  input logic row_ready,
  input logic [3:0] tx_held,
  input logic tx_idle
);
  logic busy;

  task_solve_env #(.LANES(3)) u_env (
    .clk, .rst_n, .start, .abort, .field, .flag, .cfg, .busy, .done(), .dropped(),
    .lane_op(), .result_re, .result_im, .chol_req(), .chol_rdata, .row_load(), .row_ready,
    .row_symbols(), .row_users(), .row_symbol(), .row_field(), .row_flag(), .row_last(),
    .tx_flush(), .tx_held, .tx_idle);

  // starts from a reset
  logic first = 1'b1;
  always @(posedge clk) first <= 1'b0;
  always_comb if (first) assume (!rst_n);

  // The sequencer starts a solve after a Cholesky or filter task that follows
  // the last solve, so never within 10 cycles of it. The slot shadow holds
  // 1 to MAX_USERS users.
  logic [3:0] idle_cycles;
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) idle_cycles <= 4'd15;
    else if (busy) idle_cycles <= 4'd0;
    else if (idle_cycles != 4'd15) idle_cycles <= idle_cycles + 4'd1;
  end
  always @(posedge clk) begin
    assume (cfg.users >= 4'd1 && cfg.users <= 4'd8);
    if (idle_cycles < 4'd10) assume (!start);
  end

  // Chain ends in the lanes and in the result stages: one while a chain runs
  logic [3:0] lane_tokens [3];
  for (genvar l = 0; l < 3; l++) begin : g_count
    always_comb begin
      lane_tokens[l] = (u_env.u_task_solve.lane_op[l].valid && u_env.u_task_solve.lane_op[l].last) ? 4'd1 : 4'd0;
      for (int st = 0; st < LANE_LATENCY; st++)
        if (u_env.g_lane[l].u_lane.valid[st]) lane_tokens[l] = lane_tokens[l] + 4'd1;
    end
  end
  logic [5:0] tokens;
  assign tokens = 6'(lane_tokens[0]) + 6'(lane_tokens[1]) + 6'(lane_tokens[2])
                  + 6'(u_env.u_task_solve.scaled_valid) + 6'(u_env.u_task_solve.product_wait)
                  + 6'(u_env.u_task_solve.value_valid);
  always @(posedge clk) begin
    if (rst_n && busy) begin
      assert (tokens == (u_env.u_task_solve.chain_busy ? 1 : 0));
    end
    if (rst_n && !busy && idle_cycles >= 4'd10) begin
      assert (tokens == 0);
    end
  end
endmodule
