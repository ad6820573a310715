// -----------------------------------------------------------------------------
// code_unit_tb.sv         Code unit against composites from the model
// -----------------------------------------------------------------------------

// +vectors=DIR names the folder of stimulus.hex and expected.hex.
// +corrupt=N changes the N-th checked composite, to show the bench failing.

module code_unit_tb;
  import bfjd_pkg::*;

  localparam int DEPTH = 1 << 14;

  logic        clk;
  tap_load_t   taps;
  logic        bank;
  logic [4:0]  n;
  logic [11:0] composite_re;
  logic [11:0] composite_im;

  code_unit dut (
    .clk          (clk),
    .taps         (taps),
    .bank         (bank),
    .n            (n),
    .composite_re (composite_re),
    .composite_im (composite_im)
  );

  // ===========================================================================
  // Vectors
  // ===========================================================================

  logic [47:0] stimulus [DEPTH];
  logic [23:0] expected [DEPTH];
  string       folder;
  int          corrupt;
  int          cycles;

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
    cycles = int'(stimulus[0]);
  end

  // ===========================================================================
  // Clock and checks
  // ===========================================================================

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  int errors  = 0;
  int checked = 0;

  initial begin
    taps = '0;
    bank = 1'b0;
    n    = '0;
    @(negedge clk);
    for (int cycle = 0; cycle < cycles + CODE_LATENCY; cycle++) begin
      if (cycle >= CODE_LATENCY && stimulus[cycle-CODE_LATENCY+1][44]) begin
        logic [23:0] wanted;
        checked++;
        wanted = expected[cycle-CODE_LATENCY+1];
        if (checked == corrupt) begin
          wanted[0] = ~wanted[0];
        end
        if ({composite_im, composite_re} !== wanted) begin
          errors++;
          $display("BENCH FAIL cycle %0d: got re %h im %h, expected re %h im %h",
                   cycle, composite_re, composite_im, wanted[11:0], wanted[23:12]);
        end
      end
      if (cycle < cycles) begin
        bank = stimulus[cycle+1][43];
        n    = stimulus[cycle+1][42:38];
        taps = stimulus[cycle+1][37:0];
      end else begin
        taps = '0;
      end
      @(negedge clk);
    end
    $display("code_unit_tb: %0d cycles, %0d composites checked, %0d errors", cycles, checked, errors);
    if (errors == 0 && checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
