// -----------------------------------------------------------------------------
// sram_tb.sv              Unit bench of the macro wrappers and models
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module sram_tb;

  `include "unit_check.svh"

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6.41 clk = !clk;

  // ===========================================================================
  // Wrappers
  // ===========================================================================

  logic        big_en;
  logic        big_we;
  logic [3:0]  big_wmask;
  logic [8:0]  big_addr;
  logic [31:0] big_wdata;
  logic [31:0] big_rdata;

  logic        small_en;
  logic        small_we;
  logic [3:0]  small_wmask;
  logic [7:0]  small_addr;
  logic [31:0] small_wdata;
  logic [31:0] small_rdata;

  sram_512x32 u_big (
    .clk   (clk),
    .rst_n (rst_n),
    .en    (big_en),
    .we    (big_we),
    .wmask (big_wmask),
    .addr  (big_addr),
    .wdata (big_wdata),
    .rdata (big_rdata)
  );

  sram_256x32 u_small (
    .clk   (clk),
    .rst_n (rst_n),
    .en    (small_en),
    .we    (small_we),
    .wmask (small_wmask),
    .addr  (small_addr),
    .wdata (small_wdata),
    .rdata (small_rdata)
  );

  // ===========================================================================
  // Bare models for port 1
  // ===========================================================================

  logic        model_csb0;
  logic        model_web0;
  logic [8:0]  model_addr0;
  logic [31:0] model_din0;
  logic [31:0] model_dout0;
  logic        model_csb1;
  logic [8:0]  model_addr1;
  logic [31:0] model_dout1;
  logic [31:0] small_dout0;
  logic [31:0] small_dout1;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_model (
    .clk0   (clk),
    .csb0   (model_csb0),
    .web0   (model_web0),
    .wmask0 (4'hF),
    .addr0  (model_addr0),
    .din0   (model_din0),
    .dout0  (model_dout0),
    .clk1   (clk),
    .csb1   (model_csb1),
    .addr1  (model_addr1),
    .dout1  (model_dout1)
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 u_small_model (
    .clk0   (clk),
    .csb0   (model_csb0),
    .web0   (model_web0),
    .wmask0 (4'hF),
    .addr0  (model_addr0[7:0]),
    .din0   (model_din0),
    .dout0  (small_dout0),
    .clk1   (clk),
    .csb1   (model_csb1),
    .addr1  (model_addr1[7:0]),
    .dout1  (small_dout1)
  );

  // ===========================================================================
  // Reference contents
  // ===========================================================================

  logic [31:0] big_ref   [512];
  logic [31:0] small_ref [256];

  function automatic logic [31:0] masked(input logic [31:0] old, input logic [31:0] data, input logic [3:0] mask);
    logic [31:0] result;
    for (int b = 0; b < 4; b++) begin
      result[8*b +: 8] = mask[b] ? data[8*b +: 8] : old[8*b +: 8];
    end
    return result;
  endfunction

  // Requests are driven just after a rising edge, like a register output
  task automatic idle_requests();
    big_en      = 1'b0;
    big_we      = 1'b0;
    big_wmask   = 4'h0;
    big_addr    = '0;
    big_wdata   = '0;
    small_en    = 1'b0;
    small_we    = 1'b0;
    small_wmask = 4'h0;
    small_addr  = '0;
    small_wdata = '0;
  endtask

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  // Read queue: address issued in cycle t is checked during t + 3
  int          issue_cycle [$];
  logic [31:0] expect_big  [$];
  logic [31:0] expect_small[$];
  int          cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ===========================================================================
  // Test sequence
  // ===========================================================================

  initial begin
    idle_requests();
    model_csb0  = 1'b1;
    model_web0  = 1'b1;
    model_addr0 = '0;
    model_din0  = '0;
    model_csb1  = 1'b1;
    model_addr1 = '0;
    repeat (3) step();
    rst_n = 1'b1;
    step();

    // Full-word writes to every address
    for (int a = 0; a < 512; a++) begin
      big_en    = 1'b1;
      big_we    = 1'b1;
      big_wmask = 4'hF;
      big_addr  = 9'(a);
      big_wdata = 32'h5A00_0000 ^ (32'(a) * 32'h0001_0203);
      big_ref[a] = big_wdata;
      if (a < 256) begin
        small_en    = 1'b1;
        small_we    = 1'b1;
        small_wmask = 4'hF;
        small_addr  = 8'(a);
        small_wdata = 32'hC300_0000 ^ (32'(a) * 32'h0003_0105);
        small_ref[a] = small_wdata;
      end else begin
        small_en = 1'b0;
        small_we = 1'b0;
      end
      step();
    end

    // Byte-masked writes
    for (int a = 0; a < 64; a++) begin
      big_en      = 1'b1;
      big_we      = 1'b1;
      big_wmask   = 4'(a);
      big_addr    = 9'(a * 7);
      big_wdata   = 32'hFFEE_DDCC - 32'(a);
      big_ref[a * 7] = masked(big_ref[a * 7], big_wdata, big_wmask);
      small_en    = 1'b1;
      small_we    = 1'b1;
      small_wmask = 4'(15 - (a % 16));
      small_addr  = 8'(a * 3);
      small_wdata = 32'h0102_0304 + 32'(a);
      small_ref[a * 3] = masked(small_ref[a * 3], small_wdata, small_wmask);
      step();
    end
    idle_requests();
    step();

    // Back-to-back reads, each checked exactly three cycles later
    for (int n = 0; n < 300; n++) begin
      int a;
      a = (n * 37 + 11) % 512;
      big_en   = 1'b1;
      big_we   = 1'b0;
      big_addr = 9'(a);
      small_en   = 1'b1;
      small_we   = 1'b0;
      small_addr = 8'(a % 256);
      issue_cycle.push_back(cycle);
      expect_big.push_back(big_ref[a]);
      expect_small.push_back(small_ref[a % 256]);
      step();
      if (issue_cycle.size() > 0 && cycle == issue_cycle[0] + 3) begin
        check("big read data", 64'(big_rdata), 64'(expect_big.pop_front()));
        check("small read data", 64'(small_rdata), 64'(expect_small.pop_front()));
        void'(issue_cycle.pop_front());
      end
    end
    idle_requests();
    while (issue_cycle.size() > 0) begin
      step();
      if (cycle == issue_cycle[0] + 3) begin
        check("big read data", 64'(big_rdata), 64'(expect_big.pop_front()));
        check("small read data", 64'(small_rdata), 64'(expect_small.pop_front()));
        void'(issue_cycle.pop_front());
      end
    end

    // Read data holds while no read is issued, also across a write
    begin
      logic [31:0] held;
      held = big_rdata;
      big_en    = 1'b1;
      big_we    = 1'b1;
      big_wmask = 4'hF;
      big_addr  = 9'd5;
      big_wdata = 32'hDEAD_BEEF;
      big_ref[5] = big_wdata;
      step();
      idle_requests();
      repeat (5) step();
      check("read data held", 64'(big_rdata), 64'(held));
    end

    // Read after write to the same word, one cycle apart
    big_en   = 1'b1;
    big_we   = 1'b0;
    big_addr = 9'd5;
    step();
    idle_requests();
    step();
    step();
    check("read after write", 64'(big_rdata), 64'(32'hDEAD_BEEF));

    // A read is not taken before the third cycle
    big_en   = 1'b1;
    big_we   = 1'b0;
    big_addr = 9'd7;
    step();
    idle_requests();
    step();
    check("read not early", 64'(big_rdata), 64'(32'hDEAD_BEEF));
    step();
    check("read on time", 64'(big_rdata), 64'(big_ref[7]));

    // Reset holds the macro deselected: a request during reset writes nothing
    rst_n = 1'b0;
    big_en    = 1'b1;
    big_we    = 1'b1;
    big_wmask = 4'hF;
    big_addr  = 9'd9;
    big_wdata = 32'h1234_5678;
    repeat (3) step();
    check("chip select off in reset", 64'(u_big.csb_q), 64'(1'b1));
    idle_requests();
    rst_n = 1'b1;
    step();
    big_en   = 1'b1;
    big_we   = 1'b0;
    big_addr = 9'd9;
    step();
    idle_requests();
    repeat (2) step();
    check("no write in reset", 64'(big_rdata), 64'(big_ref[9]));

    // Port 1 of both models
    for (int a = 0; a < 4; a++) begin
      model_csb0  = 1'b0;
      model_web0  = 1'b0;
      model_addr0 = 9'(a + 100);
      model_din0  = 32'hA5A5_0000 + 32'(a);
      step();
    end
    model_csb0 = 1'b1;
    model_web0 = 1'b1;
    for (int a = 0; a < 4; a++) begin
      model_csb1  = 1'b0;
      model_addr1 = 9'(a + 100);
      step();
      @(posedge clk);
      check("model port 1", 64'(model_dout1), 64'(32'hA5A5_0000 + 32'(a)));
      check("small model port 1", 64'(small_dout1), 64'(32'hA5A5_0000 + 32'(a)));
      #1;
    end
    model_csb1  = 1'b1;

    // Port 0 output changes after the falling edge, not at the rising edge
    model_csb0  = 1'b0;
    model_web0  = 1'b1;
    model_addr0 = 9'd101;
    @(posedge clk);
    #1;
    model_csb0 = 1'b1;
    check("dout0 before falling edge", 64'(model_dout0 == 32'hA5A5_0001), 64'(1'b0));
    @(negedge clk);
    #1;
    check("dout0 after falling edge", 64'(model_dout0), 64'(32'hA5A5_0001));
    check("small dout0 after falling edge", 64'(small_dout0), 64'(32'hA5A5_0001));

    finish_bench();
  end

  initial begin
    #1_000_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
