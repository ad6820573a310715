// -----------------------------------------------------------------------------
// task_solve_mutant_tb.sv task_solve against mutant 104 with its lanes
// -----------------------------------------------------------------------------

// The mutated copy is the module task_solve_mutant. Both run side by side on
// lanes that answer their own operations, with every user count from 1 to 8
// in turn, symbol rows taken at random gaps, random memory words and lane
// sums, and an abort at a random cycle in a quarter of the solves.
module task_solve_mutant_tb;
  import bfjd_pkg::*;

  localparam int LANES  = 3;
  localparam int SOLVES = 400;

  localparam logic [2:0] STATE_TURN = 3'd3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic                start = 1'b0;
  logic                abort = 1'b0;
  logic                field = 1'b0;
  logic                flag = 1'b0;
  slot_config_t        cfg = '0;
  logic [31:0]         chol_rdata = '0;
  logic                row_ready = 1'b0;
  logic [3:0]          tx_held = '0;
  logic                tx_idle = 1'b1;
  logic [ACC_BITS-1:0] sum_re [LANES];
  logic [ACC_BITS-1:0] sum_im [LANES];

  // ===========================================================================
  // Design and mutated copy, each with its own lanes
  // ===========================================================================

  typedef struct packed {
    logic         busy;
    logic         done;
    logic [8:0]   dropped;
    mem_req_t     chol_req;
    logic         row_load;
    logic [255:0] row_symbols;
    logic [3:0]   row_users;
    logic [4:0]   row_symbol;
    logic         row_field;
    logic         row_flag;
    logic         row_last;
    logic         tx_flush;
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

  task_solve #(.LANES(LANES)) u_design (
    .clk, .rst_n, .start, .abort, .field, .flag, .cfg, .busy(design_out.busy), .done(design_out.done),
    .dropped(design_out.dropped), .lane_op(design_op), .lane_result(design_result),
    .chol_req(design_out.chol_req), .chol_rdata, .row_load(design_out.row_load), .row_ready,
    .row_symbols(design_out.row_symbols), .row_users(design_out.row_users), .row_symbol(design_out.row_symbol),
    .row_field(design_out.row_field), .row_flag(design_out.row_flag), .row_last(design_out.row_last),
    .tx_flush(design_out.tx_flush), .tx_held, .tx_idle
  );

  task_solve_mutant #(.LANES(LANES)) u_mutant (
    .clk, .rst_n, .start, .abort, .field, .flag, .cfg, .busy(mutant_out.busy), .done(mutant_out.done),
    .dropped(mutant_out.dropped), .lane_op(mutant_op), .lane_result(mutant_result),
    .chol_req(mutant_out.chol_req), .chol_rdata, .row_load(mutant_out.row_load), .row_ready,
    .row_symbols(mutant_out.row_symbols), .row_users(mutant_out.row_users), .row_symbol(mutant_out.row_symbol),
    .row_field(mutant_out.row_field), .row_flag(mutant_out.row_flag), .row_last(mutant_out.row_last),
    .tx_flush(mutant_out.tx_flush), .tx_held, .tx_idle
  );

  // ===========================================================================
  // Checks
  // ===========================================================================

  longint cycles;
  int     apart;
  int     turns;
  int     parks_at_turn;
  int     park_fires;

  always @(posedge clk) begin
    if (rst_n) begin
      cycles <= cycles + 1;
      if (design_out !== mutant_out || design_op !== mutant_op) begin
        if (apart == 0) begin
          $display("cycle %0d: outputs apart", cycles);
        end
        apart <= apart + 1;
      end
      if (u_design.state == STATE_TURN) begin
        turns <= turns + 1;
        if (u_design.parks[0].valid || u_design.parks[1].valid || u_design.arrival.valid) begin
          parks_at_turn <= parks_at_turn + 1;
        end
      end
      if (u_design.park_fire) begin
        park_fires <= park_fires + 1;
      end
    end
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  always @(negedge clk) begin
    chol_rdata <= $urandom;
    row_ready  <= ($urandom_range(3) != 0);
    tx_idle    <= ($urandom_range(7) != 0);
    tx_held    <= 4'($urandom);
    for (int l = 0; l < LANES; l++) begin
      sum_re[l] <= {$urandom, $urandom};
      sum_im[l] <= {$urandom, $urandom};
    end
  end

  int abort_at;

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int solve_index = 0; solve_index < SOLVES; solve_index++) begin
      cfg       = '0;
      cfg.users = 4'(1 + solve_index % 8);
      field     = 1'($urandom);
      flag      = 1'($urandom);
      abort_at  = ($urandom_range(3) == 0) ? $urandom_range(3000) : -1;

      @(negedge clk);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      for (int wait_cycles = 0; design_out.busy || mutant_out.busy; wait_cycles++) begin
        abort = (wait_cycles == abort_at);
        @(negedge clk);
        if (wait_cycles > 100000) begin
          $display("MUTANT FAIL: solve %0d does not end", solve_index);
          $finish;
        end
      end
      abort = 1'b0;
      repeat (8 + $urandom_range(8)) @(negedge clk);
    end

    $display("solves %0d, turns %0d, parked terms fired %0d, cycles %0d", SOLVES, turns, park_fires, cycles);
    $display("turns with a park or read in flight: %0d, cycles with outputs apart: %0d", parks_at_turn, apart);
    if (apart == 0 && parks_at_turn == 0 && turns > 0 && park_fires > 0) begin
      $display("MUTANT PASS: no difference");
    end else begin
      $display("MUTANT FAIL");
    end
    $finish;
  end

endmodule
