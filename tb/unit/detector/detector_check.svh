// -----------------------------------------------------------------------------
// detector_check.svh      Grouped checks of the detector unit benches
// -----------------------------------------------------------------------------

// A check is a group of comparisons. +corrupt=N inverts the first expected
// value of check N, so that the runner can show each check failing once. A
// check that compares nothing fails.

int    check_count   = 0;
int    check_errors  = 0;
int    check_corrupt = 0;
int    check_items   = 0;
int    check_misses  = 0;
string check_name    = "";

initial begin
  if (!$value$plusargs("corrupt=%d", check_corrupt)) begin
    check_corrupt = 0;
  end
end

task automatic check_begin(input string name);
  check_count++;
  check_name   = name;
  check_items  = 0;
  check_misses = 0;
endtask

task automatic check_equal(input string what, input logic [63:0] actual, input logic [63:0] expected);
  logic [63:0] wanted;
  wanted = expected;
  if (check_count == check_corrupt && check_items == 0) begin
    wanted = ~expected;
  end
  check_items++;
  if (actual !== wanted) begin
    check_misses++;
    if (check_misses <= 8) begin
      $display("MISMATCH check %0d %s, %s: got %h, expected %h", check_count, check_name, what, actual, wanted);
    end
  end
endtask

task automatic check_end();
  if (check_items == 0) begin
    $display("BENCH FAIL check %0d %s compared nothing", check_count, check_name);
    check_errors++;
  end else if (check_misses != 0) begin
    $display("BENCH FAIL check %0d %s: %0d of %0d wrong", check_count, check_name, check_misses, check_items);
    check_errors++;
  end else begin
    $display("check %0d %s: %0d compared", check_count, check_name, check_items);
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
