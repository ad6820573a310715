// -----------------------------------------------------------------------------
// symbol_scoreboard.sv    Soft symbols against the model
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module symbol_scoreboard #(
  parameter int MAX_SYMBOLS = 4096
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        armed,
  input  int          slot,
  input  int          drop_field,
  input  logic        tvalid,
  input  logic        tready,
  input  logic [31:0] tdata,
  input  logic [9:0]  tuser,
  input  logic        tlast,
  output int          received,
  output int          dropped
);

  import bench_pkg::*;

  // {slot[7:0], tlast, tuser[9:0], tdata[31:0]}
  logic [50:0] expected [MAX_SYMBOLS];
  logic        seen     [MAX_SYMBOLS];
  longint      first_cycle [64];
  longint      last_cycle  [64];
  int          lines;
  int          next;
  logic        verbose;

  initial begin
    lines    = 0;
    next     = 0;
    received = 0;
    dropped  = 0;
    verbose  = $test$plusargs("verbose");
    for (int i = 0; i < MAX_SYMBOLS; i++) begin
      expected[i] = '0;
      seen[i]     = 1'b0;
    end
    for (int i = 0; i < 64; i++) begin
      first_cycle[i] = -1;
      last_cycle[i]  = -1;
    end
  end

  task automatic load(input string path, input int count);
    $readmemh(path, expected);
    lines = count;
  endtask

  // slot and field of an item, as one number in output order
  function automatic int field_of(input int index);
    return 2 * int'(expected[index][50:43]) + int'(expected[index][40]);
  endfunction

  function automatic string describe(input logic [50:0] line);
    return $sformatf("slot %0d DF%0d symbol %0d user %0d flag %0d last %0d I %0d Q %0d",
                     line[50:43], line[40] + 1, line[36:32], line[39:37], line[41], line[42],
                     $signed(line[15:0]), $signed(line[31:16]));
  endfunction

  // ===========================================================================
  // Each symbol is the next expected one. The tail of the field that the
  // run holds back (drop_field, 2 slot + field) may be missing, and the
  // symbol is then the first of a later field. A symbol leaves in its own slot (DF1) or the next (DF2), or
  // one slot later when it was held back across a slot start.
  // ===========================================================================

  // Fields whose symbol values are not defined, only their framing and flag
  logic free_data [64];

  initial
    for (int i = 0; i < 64; i++)
      free_data[i] = 1'b0;

  function automatic logic same_symbol(input int index, input logic [9:0] user_bits);
    return expected[index][40:32] == user_bits[8:0];
  endfunction

  function automatic logic slot_plausible(input int index, input logic field);
    int lag;
    lag = slot - int'(field) - int'(expected[index][50:43]);
    // a DF2 detected one field out of step leaves in its own slot
    if (lag == -1 && field && field_of(index) < 64 && free_data[field_of(index)])
      return 1'b1;
    return lag == 0 || lag == 1;
  endfunction

  always @(posedge clk) begin
    logic [50:0] got;
    int          found;
    if (armed && rst_n && tvalid && tready) begin
      received++;
      found = -1;
      if (next < lines && same_symbol(next, tuser))
        found = next;
      else if (drop_field >= 0)
        for (int j = next + 1; j < lines && found < 0; j++)
          if (field_of(j) != field_of(j - 1) && same_symbol(j, tuser) && slot_plausible(j, tuser[8]))
            found = j;
      if (found < 0) begin
        got = {8'(slot - int'(tuser[8])), tlast, tuser, tdata};
        if (next < lines)
          fail($sformatf("symbols: got %s, expected %s", describe(got), describe(expected[next])));
        else
          fail($sformatf("symbols: got %s after the last expected symbol", describe(got)));
        next++;
      end else begin
        for (int j = next; j < found; j++) begin
          if (field_of(j) != drop_field)
            fail($sformatf("symbols: %s never left, %s came next", describe(expected[j]), describe(expected[found])));
          dropped++;
        end
        next = found;
        got = {expected[next][50:43], tlast, tuser, tdata};
        if (field_of(next) < 64 && free_data[field_of(next)])
          got[31:0] = expected[next][31:0];
        if (got != expected[next])
          fail($sformatf("symbols: got %s, expected %s", describe(got), describe(expected[next])));
        else if (!slot_plausible(next, tuser[8]))
          fail($sformatf("symbols: %s left in slot %0d", describe(got), slot));
        seen[next] = 1'b1;
        if (field_of(next) < 64) begin
          if (first_cycle[field_of(next)] < 0)
            first_cycle[field_of(next)] = bench_pkg::cycle;
          last_cycle[field_of(next)] = bench_pkg::cycle;
        end
        if (verbose && (next == 0 || field_of(next) != field_of(next - 1) || tlast))
          $display("cycle %0d: %s %s", bench_pkg::cycle, tlast ? "last" : "first", describe(got));
        next++;
      end
    end
  end

  // ===========================================================================
  // End of run
  // ===========================================================================

  function automatic int pending(input int last_field);
    int count;
    count = 0;
    for (int i = next; i < lines; i++)
      if (field_of(i) <= last_field)
        count++;
    return count;
  endfunction

  function automatic void finish(input int last_field);
    for (int i = next; i < lines; i++) begin
      if (field_of(i) <= last_field) begin
        if (field_of(i) != drop_field)
          fail($sformatf("symbols: %s never left", describe(expected[i])));
        dropped++;
        next = i + 1;
      end
    end
  endfunction

  // first and last symbol of every user of every field that was checked
  function automatic int fields_whole_at_ends();
    int count;
    int first_field;
    int last_field;
    bit ok;
    count = 0;
    if (lines == 0)
      return 0;
    first_field = field_of(0);
    last_field  = field_of(lines - 1);
    for (int f = first_field; f <= last_field; f++) begin
      ok = 1'b0;
      for (int i = 0; i < lines; i++)
        if (field_of(i) == f)
          ok = 1'b1;
      for (int i = 0; i < lines; i++)
        if (field_of(i) == f && (expected[i][36:32] == 5'd0 || expected[i][36:32] == 5'd21) && !seen[i])
          ok = 1'b0;
      if (ok)
        count++;
    end
    return count;
  endfunction

endmodule
