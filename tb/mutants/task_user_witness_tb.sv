// -----------------------------------------------------------------------------
// task_user_witness_tb.sv Replay of an equivalence witness on task_user
// -----------------------------------------------------------------------------

module task_user_witness_tb;
  import bfjd_pkg::*;

  localparam int LANES  = 3;
  localparam int FRAMES = 1359;
  localparam int WIDTH  = 681;

  logic [WIDTH-1:0] frames [FRAMES];
  string            path;

  logic         clk;
  logic         rst_n;
  logic         start;
  logic         abort;
  logic         slot_parity;
  logic         est_valid;
  logic         est_last;
  logic [7:0]   sel;
  logic [6:0]   est_index;
  logic [23:0]  est_data;
  logic [31:0]  cov_rdata;
  logic [31:0]  wgt_rdata;
  slot_config_t cfg;
  logic [269:0] results_flat;
  lane_result_t lane_result [LANES];

  // lane 0 in the low bits, as the witness lists them
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_result[l] = results_flat[90*(LANES-1-l) +: 90];
    end
  end

  // ===========================================================================
  // Design and mutated copy
  // ===========================================================================

  mem_req_t   design_wgt;
  mem_req_t   mutant_wgt;
  mem_req_t   design_cov;
  mem_req_t   mutant_cov;
  lane_op_t   design_op [LANES];
  lane_op_t   mutant_op [LANES];
  logic       design_busy;
  logic       mutant_busy;
  logic       design_push;
  logic       mutant_push;
  logic [19:0] design_push_data;
  logic [19:0] mutant_push_data;

  task_user #(.LANES(LANES)) u_design (
    .clk, .rst_n, .start, .abort, .busy(design_busy), .done(), .cfg, .sel, .slot_parity,
    .updated(), .lane_op(design_op), .lane_result, .cov_req(design_cov), .cov_rdata,
    .wgt_req(design_wgt), .wgt_rdata, .est_start(), .est_user(), .est_parity(), .est_stop(),
    .est_valid, .est_index, .est_data, .est_last, .push(design_push), .push_user(),
    .push_antenna(), .push_data(design_push_data)
  );

  task_user_mutant #(.LANES(LANES)) u_mutant (
    .clk, .rst_n, .start, .abort, .busy(mutant_busy), .done(), .cfg, .sel, .slot_parity,
    .updated(), .lane_op(mutant_op), .lane_result, .cov_req(mutant_cov), .cov_rdata,
    .wgt_req(mutant_wgt), .wgt_rdata, .est_start(), .est_user(), .est_parity(), .est_stop(),
    .est_valid, .est_index, .est_data, .est_last, .push(mutant_push), .push_user(),
    .push_antenna(), .push_data(mutant_push_data)
  );

  // ===========================================================================
  // Replay
  // ===========================================================================

  // A frame is half a clock period. The clock of a frame comes first and its
  // inputs after the edge, which is how the witness parts the designs.
  int iter_issued;
  int iter_taken;
  int steps_changes;
  int parted;
  logic [3:0] steps_before;

  initial begin
    if (!$value$plusargs("witness=%s", path)) begin
      $fatal(1, "WITNESS FAIL: no +witness=FILE");
    end
    $readmemh(path, frames);
    parted = -1;
    for (int t = 0; t < FRAMES; t++) begin
      clk = frames[t][WIDTH-1];
      #1;
      {rst_n, start, abort, slot_parity, est_valid, est_last, sel, est_index, est_data,
       cov_rdata, wgt_rdata, cfg, results_flat} = frames[t][WIDTH-2:0];
      #1;

      if (clk) begin
        for (int l = 0; l < LANES; l++) begin
          if (design_op[l].valid && design_op[l].last && design_op[l].tag[7:6] == 2'd2) begin
            iter_issued++;
          end
          if (lane_result[l].valid && lane_result[l].tag[7:6] == 2'd2 && design_busy) begin
            iter_taken++;
          end
        end
        if (design_busy && cfg.iterations != steps_before) begin
          steps_changes++;
        end
        steps_before = cfg.iterations;
      end

      // what the next rising edge takes: the mutated term matters only here
      if (!clk && u_design.state == 4'd5 && u_design.gen == 3'd0 && u_design.more_steps
          && u_design.steps_started == u_design.steps) begin
        $display("frame %0d: iteration ends with a step started, steps_started = steps = %0d, steps_done %0d",
                 t, u_design.steps, u_design.steps_done);
      end

      if (parted < 0 && (design_wgt !== mutant_wgt || design_cov !== mutant_cov || design_busy !== mutant_busy
                         || design_push !== mutant_push || design_push_data !== mutant_push_data)) begin
        parted = t;
      end
    end

    $display("iteration results taken %0d, iteration operations issued %0d", iter_taken, iter_issued);
    $display("ITERATIONS changed in %0d cycles while the task was busy", steps_changes);
    if (parted >= 0) begin
      $display("WITNESS PARTS the designs at frame %0d", parted);
    end else begin
      $display("WITNESS DOES NOT PART the designs");
    end
    $finish;
  end

endmodule
