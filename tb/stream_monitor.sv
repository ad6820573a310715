// -----------------------------------------------------------------------------
// stream_monitor.sv       AXI4-Stream handshake rules on an output port
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module stream_monitor #(
  parameter int    WIDTH = 8,
  parameter string NAME  = "stream"
) (
  input logic             clk,
  input logic             rst_n,
  input logic             armed,
  input logic             valid,
  input logic             ready,
  input logic [WIDTH-1:0] payload,
  output longint          beats
);

  import bench_pkg::*;

  logic             stalled;
  logic [WIDTH-1:0] held;

  initial begin
    stalled = 1'b0;
    held    = '0;
    beats   = 0;
  end

  // The values seen here are those before the edge, so a handshake seen at
  // this edge is one that the design takes at this edge.
  always @(posedge clk) begin
    if (!armed || !rst_n) begin
      if (armed && valid)
        fail($sformatf("%s: tvalid high during core reset", NAME));
      stalled <= 1'b0;
    end else begin
      if (stalled && !valid)
        fail($sformatf("%s: tvalid withdrawn before the handshake", NAME));
      if (stalled && valid && payload != held)
        fail($sformatf("%s: payload changed while stalled: 0x%0h became 0x%0h", NAME, held, payload));
      stalled <= valid && !ready;
      held    <= payload;
      if (valid && ready)
        beats <= beats + 1;
    end
  end

endmodule
