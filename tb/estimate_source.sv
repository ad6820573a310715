// -----------------------------------------------------------------------------
// estimate_source.sv      Channel-estimate stream from the case file
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module estimate_source #(
  parameter int MAX_SLOTS = 8
) (
  input  logic        clk,
  output logic        tvalid,
  input  logic        tready,
  output logic [23:0] tdata,
  output logic [10:0] tuser,
  output logic        tlast,
  output longint      accepted
);

  import bench_pkg::*;

  localparam int USER_BEATS = 128;
  localparam int SLOT_BEATS = 8 * USER_BEATS;

  logic [35:0] estimates [MAX_SLOTS * SLOT_BEATS];
  logic [35:0] queue [$];

  initial begin
    tvalid   = 1'b0;
    tdata    = '0;
    tuser    = '0;
    tlast    = 1'b0;
    accepted = 0;
    for (int i = 0; i < MAX_SLOTS * SLOT_BEATS; i++)
      estimates[i] = '0;
  end

  task automatic load(input string path);
    $readmemh(path, estimates);
  endtask

  // ===========================================================================
  // Offering
  // ===========================================================================

  task automatic offer_user(input int slot, input int user);
    for (int i = 0; i < USER_BEATS; i++)
      queue.push_back(estimates[slot * SLOT_BEATS + user * USER_BEATS + i]);
  endtask

  task automatic offer_users(input int slot, input int first, input int count);
    for (int user = first; user < first + count; user++)
      offer_user(slot, user);
  endtask

  function automatic int waiting();
    return queue.size() + (tvalid ? 1 : 0);
  endfunction

  // ===========================================================================
  // Handshake
  // ===========================================================================

  always @(posedge clk) begin
    if (tvalid && tready)
      accepted <= accepted + 1;
    if (!tvalid || tready) begin
      if (queue.size() > 0) begin
        {tlast, tuser, tdata} <= queue.pop_front();
        tvalid                <= 1'b1;
      end else begin
        tvalid <= 1'b0;
      end
    end
  end

endmodule
