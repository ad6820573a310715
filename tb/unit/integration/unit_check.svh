// -----------------------------------------------------------------------------
// unit_check.svh          Counted checks for the integration unit benches
// -----------------------------------------------------------------------------

// +corrupt=N inverts the expected value of the N-th check, so that the runner
// can show every check failing once.

int check_count   = 0;
int check_errors  = 0;
int check_corrupt = 0;

initial begin
  if (!$value$plusargs("corrupt=%d", check_corrupt)) begin
    check_corrupt = 0;
  end
end

task automatic check(input string name, input logic [63:0] actual, input logic [63:0] expected);
  logic [63:0] wanted;
  check_count++;
  wanted = expected;
  if (check_count == check_corrupt) begin
    wanted = ~expected;
  end
  if (actual !== wanted) begin
    check_errors++;
    $display("BENCH FAIL check %0d %s: got %h, expected %h", check_count, name, actual, wanted);
  end
endtask

task automatic finish_bench();
  $display("CHECKS %0d", check_count);
  if (check_errors == 0 && check_count > 0 && check_corrupt <= check_count) begin
    $display("BENCH PASS");
  end else begin
    $display("BENCH FAIL %0d of %0d checks", check_errors, check_count);
  end
  $finish;
endtask
