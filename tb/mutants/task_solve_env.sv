// -----------------------------------------------------------------------------
// task_solve_env.sv       task_solve with its lanes, for mutant 104
// -----------------------------------------------------------------------------

module task_solve_env
  import bfjd_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                start,
  input  logic                abort,
  input  logic                field,
  input  logic                flag,
  input  slot_config_t        cfg,
  output logic                busy,
  output logic                done,
  output logic [8:0]          dropped,

  output lane_op_t            lane_op [LANES],
  input  logic [ACC_BITS-1:0] result_re [LANES],
  input  logic [ACC_BITS-1:0] result_im [LANES],

  output mem_req_t            chol_req,
  input  logic [31:0]         chol_rdata,

  output logic                row_load,
  input  logic                row_ready,
  output logic [255:0]        row_symbols,
  output logic [3:0]          row_users,
  output logic [4:0]          row_symbol,
  output logic                row_field,
  output logic                row_flag,
  output logic                row_last,
  output logic                tx_flush,
  input  logic [3:0]          tx_held,
  input  logic                tx_idle
);

  // The sequencer starts a solve only while the last one is idle, so a start
  // during a solve is masked. Abort, configuration, memory words and the
  // symbol transmitter stay free.
  lane_result_t lane_result [LANES];
  logic         start_idle;

  assign start_idle = start && !busy;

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

  task_solve #(
    .LANES (LANES)
  ) u_task_solve (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start_idle),
    .abort       (abort),
    .field       (field),
    .flag        (flag),
    .cfg         (cfg),
    .busy        (busy),
    .done        (done),
    .dropped     (dropped),
    .lane_op     (lane_op),
    .lane_result (lane_result),
    .chol_req    (chol_req),
    .chol_rdata  (chol_rdata),
    .row_load    (row_load),
    .row_ready   (row_ready),
    .row_symbols (row_symbols),
    .row_users   (row_users),
    .row_symbol  (row_symbol),
    .row_field   (row_field),
    .row_flag    (row_flag),
    .row_last    (row_last),
    .tx_flush    (tx_flush),
    .tx_held     (tx_held),
    .tx_idle     (tx_idle)
  );

endmodule
