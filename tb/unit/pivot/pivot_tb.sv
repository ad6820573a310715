// -----------------------------------------------------------------------------
// pivot_tb.sv             Pivot against reciprocals from the model
// -----------------------------------------------------------------------------

// +vectors=DIR names the folder of stimulus.hex and expected.hex.
// +corrupt=N changes the N-th checked reciprocal, to show the bench failing.

module pivot_tb;

  localparam int DEPTH   = 1 << 17;
  localparam int LATENCY = 5;

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic [39:0] d;
  logic        out_valid;
  logic [15:0] r;

  pivot dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .d         (d),
    .out_valid (out_valid),
    .r         (r)
  );

  // ===========================================================================
  // Vectors
  // ===========================================================================

  logic [43:0] stimulus [DEPTH];
  logic [15:0] expected [DEPTH];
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
  // Clock, stimulus and checks
  // ===========================================================================

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  int errors  = 0;
  int checked = 0;

  initial begin
    rst_n    = 1'b0;
    in_valid = 1'b0;
    d        = '0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < cycles + LATENCY; cycle++) begin
      if (cycle >= LATENCY) begin
        int   source;
        logic wanted_valid;
        source       = cycle - LATENCY + 1;
        wanted_valid = (source <= cycles) && stimulus[source][40];
        if (out_valid !== wanted_valid) begin
          errors++;
          $display("BENCH FAIL cycle %0d: out_valid %b", cycle, out_valid);
        end
        if (wanted_valid) begin
          logic [15:0] wanted;
          checked++;
          wanted = expected[source];
          if (checked == corrupt) begin
            wanted[0] = ~wanted[0];
          end
          if (r !== wanted) begin
            errors++;
            $display("BENCH FAIL cycle %0d: d %h gave r %0d, expected %0d", cycle, stimulus[source][39:0], r, wanted);
          end
        end
      end else if (out_valid !== 1'b0) begin
        errors++;
        $display("BENCH FAIL cycle %0d: out_valid before any input", cycle);
      end
      if (cycle < cycles) begin
        in_valid = stimulus[cycle+1][40];
        d        = stimulus[cycle+1][39:0];
      end else begin
        in_valid = 1'b0;
      end
      @(negedge clk);
    end
    $display("pivot_tb: %0d cycles, %0d reciprocals checked, %0d errors", cycles, checked, errors);
    if (errors == 0 && checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
