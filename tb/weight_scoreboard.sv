// -----------------------------------------------------------------------------
// weight_scoreboard.sv    Weight packets against the model
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module weight_scoreboard #(
  parameter int MAX_PACKETS = 1024
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        armed,
  input  int          slot,
  input  int          drop_slot,
  input  logic        tvalid,
  input  logic        tready,
  input  logic [19:0] tdata,
  input  logic [5:0]  tuser,
  input  logic        tlast,
  output int          received,
  output int          dropped
);

  import bench_pkg::*;

  // {slot[7:0], tlast, tuser[5:0], tdata[19:0]}
  logic [34:0] expected [MAX_PACKETS * 8];
  int          lines;
  int          next;
  int          beat;
  int          packet;
  logic        consumed [MAX_PACKETS];
  logic        verbose;

  initial begin
    lines    = 0;
    next     = 0;
    beat     = 0;
    packet   = -1;
    received = 0;
    dropped  = 0;
    for (int i = 0; i < MAX_PACKETS * 8; i++)
      expected[i] = '0;
    for (int i = 0; i < MAX_PACKETS; i++)
      consumed[i] = 1'b0;
    verbose = $test$plusargs("verbose");
  end

  task automatic load(input string path, input int count);
    $readmemh(path, expected);
    lines = count;
    if (count % 8 != 0)
      fail($sformatf("weights: %0d expected lines is not a whole number of packets", count));
  endtask

  function automatic int packet_slot(input int index);
    return int'(expected[index * 8][34:27]);
  endfunction

  function automatic int packet_user(input int index);
    return int'(expected[index * 8][25:23]);
  endfunction

  function automatic string describe(input logic [34:0] line);
    return $sformatf("slot %0d user %0d antenna %0d last %0d I %0d Q %0d", line[34:27], line[25:23],
                     line[22:20], line[26], $signed(line[9:0]), $signed(line[19:10]));
  endfunction

  // ===========================================================================
  // Packet start: the next packet of this slot and user, skipping dropped ones
  // ===========================================================================

  function automatic void start_packet(input int user);
    int found;
    found = -1;
    for (int p = next; p < lines / 8 && found < 0; p++)
      if (packet_slot(p) == slot && packet_user(p) == user)
        found = p;
    if (found < 0) begin
      fail($sformatf("weights: packet of user %0d in slot %0d not expected", user, slot));
      packet = -1;
      return;
    end
    for (int p = next; p < found; p++) begin
      if (packet_slot(p) != drop_slot)
        fail($sformatf("weights: packet of slot %0d user %0d missing, user %0d came first",
                       packet_slot(p), packet_user(p), user));
      dropped++;
    end
    packet = found;
    next   = found + 1;
    if (verbose)
      $display("cycle %0d: weights of slot %0d user %0d start", bench_pkg::cycle, slot, user);
  endfunction

  always @(posedge clk) begin
    logic [34:0] got;
    logic [34:0] want;
    if (armed && rst_n && tvalid && tready) begin
      if (beat == 0)
        start_packet(int'(tuser[5:3]));
      if (packet >= 0) begin
        want = expected[packet * 8 + beat];
        got  = {want[34:27], tlast, tuser, tdata};
        if (got != want)
          fail($sformatf("weights: beat %0d got %s, expected %s", beat, describe(got), describe(want)));
      end
      if (tlast || beat == 7) begin
        if (!(tlast && beat == 7))
          fail($sformatf("weights: tlast on beat %0d of a packet", beat));
        beat = 0;
        received++;
        if (packet >= 0)
          consumed[packet] = 1'b1;
      end else begin
        beat++;
      end
    end
    if (!rst_n)
      beat = 0;
  end

  // ===========================================================================
  // End of run: every packet of a finished slot has left or was dropped
  // ===========================================================================

  function automatic void finish(input int last_slot);
    for (int p = next; p < lines / 8; p++) begin
      if (packet_slot(p) <= last_slot) begin
        if (packet_slot(p) != drop_slot)
          fail($sformatf("weights: packet of slot %0d user %0d never left", packet_slot(p), packet_user(p)));
        dropped++;
        next = p + 1;
      end
    end
  endfunction

  function automatic int pending(input int last_slot);
    int count;
    count = 0;
    for (int p = next; p < lines / 8; p++)
      if (packet_slot(p) <= last_slot)
        count++;
    return count;
  endfunction

endmodule
