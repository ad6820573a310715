// -----------------------------------------------------------------------------
// normalize_tb.sv         Normalize against results from the model
// -----------------------------------------------------------------------------

// +vectors=DIR names the folder of stimulus.hex and expected.hex.
// +corrupt=N changes the N-th checked result, to show the bench failing.

module normalize_tb;
  import bfjd_pkg::*;

  localparam int DEPTH = 1 << 13;

  logic                         clk;
  logic                         rst_n;
  logic                         valid;
  logic [ANTENNAS*ACC_BITS-1:0] u_re;
  logic [ANTENNAS*ACC_BITS-1:0] u_im;
  logic [2:0]                   zero_index;
  logic                         out_valid;
  logic [ANTENNAS*16-1:0]       v_re;
  logic [ANTENNAS*16-1:0]       v_im;
  logic [5:0]                   shift;

  normalize dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .valid      (valid),
    .u_re       (u_re),
    .u_im       (u_im),
    .zero_index (zero_index),
    .out_valid  (out_valid),
    .v_re       (v_re),
    .v_im       (v_im),
    .shift      (shift)
  );

  // ===========================================================================
  // Vectors
  // ===========================================================================

  logic [647:0] stimulus [DEPTH];
  logic [263:0] expected [DEPTH];
  string        folder;
  int           corrupt;
  int           cycles;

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
    valid      = 1'b0;
    u_re       = '0;
    u_im       = '0;
    zero_index = '0;
    repeat (2) @(negedge clk);
    if (out_valid !== 1'b0) begin
      errors++;
      $display("BENCH FAIL out_valid not low in reset");
    end
    rst_n = 1'b1;
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      if (cycle > 0) begin
        logic [263:0] wanted;
        wanted = expected[cycle];
        if (out_valid !== stimulus[cycle][643]) begin
          errors++;
          $display("BENCH FAIL cycle %0d: out_valid %b", cycle, out_valid);
        end
        if (stimulus[cycle][643]) begin
          checked++;
          if (checked == corrupt) begin
            wanted[0] = ~wanted[0];
          end
          if ({shift, v_im, v_re} !== wanted[261:0]) begin
            errors++;
            $display("BENCH FAIL cycle %0d: got n %0d re %h im %h, expected n %0d re %h im %h", cycle,
                     shift, v_re, v_im, wanted[261:256], wanted[127:0], wanted[255:128]);
          end
        end
      end
      if (cycle < cycles) begin
        valid      = stimulus[cycle+1][643];
        zero_index = stimulus[cycle+1][642:640];
        u_im       = stimulus[cycle+1][639:320];
        u_re       = stimulus[cycle+1][319:0];
      end else begin
        valid = 1'b0;
      end
      @(negedge clk);
    end
    $display("normalize_tb: %0d cycles, %0d results checked, %0d errors", cycles, checked, errors);
    if (errors == 0 && checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
