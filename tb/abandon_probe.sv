// -----------------------------------------------------------------------------
// abandon_probe.sv        Lane operations and results at each solve abort
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

// Bound into bfjd for the abandon runs only, outside the sign-off bench,
// which must not look inside the design. BENCH_FLUSH is defined for the
// revisions with the stall fix, whose lanes_flushing it also reads.
module abandon_probe
  import bfjd_pkg::*;
#(
  parameter int LANES = 3
) (
  input logic         clk,
  input logic         rst_n,
  input logic         abort,
  input lane_op_t     ops     [LANES],
  input lane_result_t results [LANES],
  input logic         flushing
);

  int     issued [LANE_LATENCY];
  int     window;
  int     in_lanes;
  int     arrived;
  int     dropped;
  longint abort_cycle;

  initial begin
    window = 0;
    for (int i = 0; i < LANE_LATENCY; i++)
      issued[i] = 0;
  end

  // Operations issued in cycles A - 5 to A return in A + 1 to A + 6, the
  // cycles that the flush covers.
  always @(posedge clk) begin
    int ops_now;
    int results_now;
    int dropped_now;
    ops_now     = 0;
    results_now = 0;
    dropped_now = 0;
    for (int i = 0; i < LANES; i++) begin
      ops_now     += int'(ops[i].valid);
      results_now += int'(results[i].valid);
      dropped_now += int'(results[i].valid && flushing);
    end
    if (!rst_n) begin
      window = 0;
    end else begin
      if (window > 0) begin
        arrived += results_now;
        dropped += dropped_now;
        window--;
        if (window == 0)
          $display("PROBE solve abandoned at cycle %0d (slot %0d, T + %0d): %0d lane operations in flight, %0d results in the next %0d cycles, %0d dropped by the flush",
                   abort_cycle, bfjd_tb.slot_now, abort_cycle - bfjd_tb.t0 - longint'(bfjd_tb.slot_now) * bench_pkg::SLOT_CYCLES,
                   in_lanes, arrived, LANE_LATENCY, dropped);
      end
      if (abort) begin
        in_lanes = ops_now;
        for (int i = 0; i < LANE_LATENCY - 1; i++)
          in_lanes += issued[i];
        arrived     = 0;
        dropped     = 0;
        window      = LANE_LATENCY;
        abort_cycle = bfjd_tb.cycle;
      end
    end
    for (int i = LANE_LATENCY - 1; i > 0; i--)
      issued[i] = issued[i - 1];
    issued[0] = ops_now;
  end

endmodule

`ifdef BENCH_FLUSH
bind bfjd abandon_probe #(.LANES(LANES)) u_abandon_probe (
  .clk      (core_clk),
  .rst_n    (core_rst_sync_n),
  .abort    (solve_abort),
  .ops      (lane_ops),
  .results  (lane_results),
  .flushing (lanes_flushing)
);
`else
bind bfjd abandon_probe #(.LANES(LANES)) u_abandon_probe (
  .clk      (core_clk),
  .rst_n    (core_rst_sync_n),
  .abort    (solve_abort),
  .ops      (lane_ops),
  .results  (lane_results),
  .flushing (1'b0)
);
`endif
