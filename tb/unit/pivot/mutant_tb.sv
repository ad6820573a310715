// -----------------------------------------------------------------------------
// mutant_tb.sv            Pivot against a mutated copy, every live input
// -----------------------------------------------------------------------------

// The mutated copy is the module pivot_mutated. A mutant of the even normalize
// that acts only below 2^10 is compared there for every d, and on random d
// above, in every cycle, valid or not.
module pivot_mutant_tb;

  localparam int DEPTH  = 5;
  localparam int BELOW  = 1 << 10;
  localparam int RANDOM = 200000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [39:0] d = '0;
  logic        design_valid;
  logic [15:0] design_r;
  logic        mutant_valid;
  logic [15:0] mutant_r;

  always #5 clk = ~clk;

  pivot u_design (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .d         (d),
    .out_valid (design_valid),
    .r         (design_r)
  );

  pivot_mutated u_mutant (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .d         (d),
    .out_valid (mutant_valid),
    .r         (mutant_r)
  );

  int compared = 0;
  int differ   = 0;

  task automatic apply(input logic [39:0] value);
    @(negedge clk);
    d        = value;
    in_valid = ~in_valid;
  endtask

  // compare once the pipeline holds only driven values
  int driven = 0;

  always @(posedge clk) begin
    driven <= driven + 1;
    if (rst_n && driven > DEPTH + 1) begin
      compared <= compared + 1;
      if (design_r !== mutant_r || design_valid !== mutant_valid) begin
        differ <= differ + 1;
        if (differ < 5)
          $display("differ: r %0d and %0d, valid %0b and %0b", design_r, mutant_r, design_valid, mutant_valid);
      end
    end
  end

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    driven = 0;
    for (int value = 0; value < BELOW; value++)
      apply(40'(value));
    for (int i = 0; i < RANDOM; i++)
      apply({$urandom, $urandom} >> ($urandom % 40));
    repeat (DEPTH + 2) apply('0);
    if (differ == 0 && compared >= BELOW + RANDOM) begin
      $display("pivot_mutant_tb: %0d cycles compared, all %0d values of d below 2^10 among them", compared, BELOW);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d of %0d cycles differ", differ, compared);
    end
    $finish;
  end

endmodule
