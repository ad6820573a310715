// -----------------------------------------------------------------------------
// reset_sync_tb.sv        Unit bench of the reset synchronizer and clock gate
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_sync_tb;

  `include "unit_check.svh"

  logic clk = 1'b0;

  always #6.41 clk = !clk;

  logic rst_n_in;
  logic test_mode;
  logic rst_n_out;

  logic enable;
  logic scan_en;
  logic gclk;
  int   gated_edges;

  reset_sync u_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (rst_n_out)
  );

  clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  always @(posedge gclk) begin
    gated_edges <= gated_edges + 1;
  end

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic count_edges(input int cycles, input int expected, input string name);
    int start;
    start = gated_edges;
    repeat (cycles) step();
    check(name, 64'(gated_edges - start), 64'(expected));
  endtask

  initial begin
    gated_edges = 0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    enable      = 1'b0;
    rst_n_in    = 1'b0;
    repeat (3) step();
    check("held in reset", 64'(rst_n_out), 64'(1'b0));

    // Release on the second rising edge after the port
    #2;
    rst_n_in = 1'b1;
    #1;
    check("not released at once", 64'(rst_n_out), 64'(1'b0));
    step();
    check("not released after one edge", 64'(rst_n_out), 64'(1'b0));
    step();
    check("released after two edges", 64'(rst_n_out), 64'(1'b1));

    // Asserted at once, between edges
    #3;
    rst_n_in = 1'b0;
    #0.5;
    check("asserted without a clock", 64'(rst_n_out), 64'(1'b0));
    #1;
    rst_n_in = 1'b1;
    step();
    step();
    check("released again", 64'(rst_n_out), 64'(1'b1));

    // A short pulse still resets both stages
    #2;
    rst_n_in = 1'b0;
    #0.2;
    rst_n_in = 1'b1;
    #0.2;
    check("pulse asserts", 64'(rst_n_out), 64'(1'b0));
    step();
    check("pulse held one edge", 64'(rst_n_out), 64'(1'b0));
    step();
    check("pulse released", 64'(rst_n_out), 64'(1'b1));

    // Test mode passes the port through
    test_mode = 1'b1;
    rst_n_in  = 1'b0;
    #0.5;
    check("bypass asserted", 64'(rst_n_out), 64'(1'b0));
    rst_n_in = 1'b1;
    #0.5;
    check("bypass released at once", 64'(rst_n_out), 64'(1'b1));
    rst_n_in = 1'b0;
    step();
    rst_n_in = 1'b1;
    #0.5;
    check("bypass follows port", 64'(rst_n_out), 64'(1'b1));

    // Clock gate: test mode opens it
    enable = 1'b0;
    count_edges(5, 5, "test mode opens the gate");
    test_mode = 1'b0;
    step();
    count_edges(5, 0, "gate closed");
    check("synchronizer released behind the bypass", 64'(rst_n_out), 64'(1'b1));

    // Enable from a register after a rising edge passes the next edge
    enable = 1'b1;
    count_edges(4, 4, "gate open");
    enable = 1'b0;
    count_edges(4, 0, "gate closed again");
    enable = 1'b1;
    step();
    enable = 1'b0;
    count_edges(3, 0, "single pulse then closed");
    scan_en = 1'b1;
    count_edges(3, 3, "scan enable opens the gate");
    scan_en = 1'b0;
    count_edges(3, 0, "scan enable released");

    // An enable change while the clock is high neither makes nor cuts a pulse
    begin
      int start;
      @(posedge clk);
      #1;
      start  = gated_edges;
      enable = 1'b1;
      #3;
      enable = 1'b0;
      @(posedge clk);
      #1;
      check("no pulse from the high phase", 64'(gated_edges - start), 64'(0));
    end
    @(negedge clk);
    #1;
    enable = 1'b1;
    @(posedge clk);
    #0.5;
    enable = 1'b0;
    #0.5;
    check("pulse kept when enable falls in the high phase", 64'(gclk), 64'(1'b1));

    finish_bench();
  end

  initial begin
    #100_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
