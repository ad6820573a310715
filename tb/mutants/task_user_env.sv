// -----------------------------------------------------------------------------
// task_user_env.sv        task_user with its lanes, for mutant 94
// -----------------------------------------------------------------------------

module task_user_env
  import bfjd_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                start,
  input  logic                abort,
  output logic                busy,
  output logic                done,
  input  slot_config_t        cfg,
  input  logic [7:0]          sel,
  input  logic                slot_parity,
  output logic [7:0]          updated,

  output lane_op_t            lane_op [LANES],
  input  logic [ACC_BITS-1:0] result_re [LANES],
  input  logic [ACC_BITS-1:0] result_im [LANES],

  output mem_req_t            cov_req,
  input  logic [31:0]         cov_rdata,
  output mem_req_t            wgt_req,
  input  logic [31:0]         wgt_rdata,

  output logic                est_start,
  output logic [2:0]          est_user,
  output logic                est_parity,
  output logic                est_stop,
  input  logic                est_valid,
  input  logic [6:0]          est_index,
  input  logic [23:0]         est_data,
  input  logic                est_last,

  output logic                push,
  output logic [2:0]          push_user,
  output logic [2:0]          push_antenna,
  output logic [19:0]         push_data
);

  // Configuration, start, abort, memory words and estimates stay free. Only
  // the lane results are tied to the operations that the task issued.
  lane_result_t lane_result [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    lane_echo u_lane (
      .clk    (clk),
      .rst_n  (rst_n),
      .enable (busy),
      .op     (lane_op[l]),
      .re     (result_re[l]),
      .im     (result_im[l]),
      .result (lane_result[l])
    );
  end

  task_user #(
    .LANES (LANES)
  ) u_task_user (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .abort        (abort),
    .busy         (busy),
    .done         (done),
    .cfg          (cfg),
    .sel          (sel),
    .slot_parity  (slot_parity),
    .updated      (updated),
    .lane_op      (lane_op),
    .lane_result  (lane_result),
    .cov_req      (cov_req),
    .cov_rdata    (cov_rdata),
    .wgt_req      (wgt_req),
    .wgt_rdata    (wgt_rdata),
    .est_start    (est_start),
    .est_user     (est_user),
    .est_parity   (est_parity),
    .est_stop     (est_stop),
    .est_valid    (est_valid),
    .est_index    (est_index),
    .est_data     (est_data),
    .est_last     (est_last),
    .push         (push),
    .push_user    (push_user),
    .push_antenna (push_antenna),
    .push_data    (push_data)
  );

endmodule
