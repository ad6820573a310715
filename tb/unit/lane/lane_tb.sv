// -----------------------------------------------------------------------------
// lane_tb.sv              Lane against vectors from the model
// -----------------------------------------------------------------------------

// +vectors=DIR names the folder of stimulus.hex and expected.hex.
// +corrupt=N changes the N-th expected result, to show the bench failing.

module lane_tb;
  import bfjd_pkg::*;

  localparam int DEPTH = 1 << 15;

  logic         clk;
  logic         rst_n;
  lane_op_t     op;
  tap_load_t    taps;
  lane_result_t result;

  lane dut (
    .clk    (clk),
    .rst_n  (rst_n),
    .op     (op),
    .taps   (taps),
    .result (result)
  );

  // ===========================================================================
  // Vectors
  // ===========================================================================

  logic [127:0] stimulus [DEPTH];
  logic [127:0] expected [DEPTH];
  string        folder;
  int           corrupt;
  int           cycles;
  int           results;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("BENCH FAIL no +vectors folder");
      $finish;
    end
    if (!$value$plusargs("corrupt=%d", corrupt)) begin
      corrupt = 0;
    end
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);
    cycles  = int'(stimulus[0]);
    results = int'(expected[0]);
    if (corrupt > 0 && corrupt <= results) begin
      expected[corrupt][40] = ~expected[corrupt][40];
    end
  end

  // ===========================================================================
  // Clock, reset and stimulus
  // ===========================================================================

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  int errors  = 0;
  int checked = 0;
  int next    = 1;

  task automatic check_cycle(input int cycle);
    logic [127:0] entry;
    int           due;
    entry = expected[next];
    due   = (next <= results) ? int'(entry[120:89]) + LANE_LATENCY : -1;
    if (result.valid) begin
      if (due != cycle) begin
        errors++;
        $display("BENCH FAIL cycle %0d: result without a due op (next due %0d)", cycle, due);
      end else begin
        checked++;
        if (result.acc !== entry[88] || result.tag !== entry[87:80] ||
            result.re !== entry[79:40] || result.im !== entry[39:0]) begin
          errors++;
          $display("BENCH FAIL cycle %0d result %0d: got acc %0d tag %h re %h im %h, expected acc %0d tag %h re %h im %h",
                   cycle, next, result.acc, result.tag, result.re, result.im,
                   entry[88], entry[87:80], entry[79:40], entry[39:0]);
        end
      end
      next++;
    end else if (due == cycle) begin
      errors++;
      $display("BENCH FAIL cycle %0d: result %0d missing", cycle, next);
      next++;
    end
  endtask

  initial begin
    rst_n = 1'b0;
    op    = '0;
    taps  = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      check_cycle(cycle);
      op   = stimulus[cycle+1][124:38];
      taps = stimulus[cycle+1][37:0];
      @(negedge clk);
    end
    if (next != results + 1) begin
      errors++;
      $display("BENCH FAIL %0d of %0d results seen", next - 1, results);
    end
    $display("lane_tb: %0d cycles, %0d results checked, %0d errors", cycles, checked, errors);
    if (errors == 0 && checked == results && results > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
