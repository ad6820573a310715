// -----------------------------------------------------------------------------
// axil_regs_tb.sv         Unit bench of the AXI4-Lite registers
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module axil_regs_tb;

  import bfjd_pkg::*;

  `include "unit_check.svh"

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #12.82 clk = !clk;

  logic         awvalid;
  logic         awready;
  logic [11:0]  awaddr;
  logic         wvalid;
  logic         wready;
  logic [31:0]  wdata;
  logic [3:0]   wstrb;
  logic         bvalid;
  logic         bready;
  logic [1:0]   bresp;
  logic         arvalid;
  logic         arready;
  logic [11:0]  araddr;
  logic         rvalid;
  logic         rready;
  logic [31:0]  rdata;
  logic [1:0]   rresp;

  logic [3:0]   max_users;
  logic         commit;
  slot_config_t cfg;

  logic         running;
  logic         synchronizing;
  logic [31:0]  slot_count;
  logic [15:0]  late_estimates;
  logic [15:0]  late_filter;
  logic [15:0]  dropped_symbols;
  logic [15:0]  dropped_weights;
  logic [15:0]  slot_busy;
  logic [15:0]  slot_busy_max;

  axil_regs #(
    .LANES (4)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .axil_awvalid    (awvalid),
    .axil_awready    (awready),
    .axil_awaddr     (awaddr),
    .axil_wvalid     (wvalid),
    .axil_wready     (wready),
    .axil_wdata      (wdata),
    .axil_wstrb      (wstrb),
    .axil_bvalid     (bvalid),
    .axil_bready     (bready),
    .axil_bresp      (bresp),
    .axil_arvalid    (arvalid),
    .axil_arready    (arready),
    .axil_araddr     (araddr),
    .axil_rvalid     (rvalid),
    .axil_rready     (rready),
    .axil_rdata      (rdata),
    .axil_rresp      (rresp),
    .max_users       (max_users),
    .commit          (commit),
    .cfg             (cfg),
    .running         (running),
    .synchronizing   (synchronizing),
    .slot_count      (slot_count),
    .late_estimates  (late_estimates),
    .late_filter     (late_filter),
    .dropped_symbols (dropped_symbols),
    .dropped_weights (dropped_weights),
    .slot_busy       (slot_busy),
    .slot_busy_max   (slot_busy_max)
  );

  // ===========================================================================
  // Bus tasks
  // ===========================================================================

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic bus_idle();
    awvalid = 1'b0;
    awaddr  = '0;
    wvalid  = 1'b0;
    wdata   = '0;
    wstrb   = 4'h0;
    bready  = 1'b0;
    arvalid = 1'b0;
    araddr  = '0;
    rready  = 1'b0;
  endtask

  // Write with both valids together; checks the handshake cycle by cycle
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       input logic [1:0] response);
    awvalid = 1'b1;
    awaddr  = address;
    wvalid  = 1'b1;
    wdata   = data;
    wstrb   = strobe;
    bready  = 1'b1;
    check("write ready low while valids are new", 64'({awready, wready}), 64'(2'b00));
    step();
    check("write ready together", 64'({awready, wready}), 64'(2'b11));
    step();
    awvalid = 1'b0;
    wvalid  = 1'b0;
    check("write response valid", 64'(bvalid), 64'(1'b1));
    check("write response", 64'(bresp), 64'(response));
    check("write ready one cycle", 64'({awready, wready}), 64'(2'b00));
    step();
    bready = 1'b0;
    check("write response one cycle", 64'(bvalid), 64'(1'b0));
  endtask

  task automatic read(input logic [11:0] address, input logic [31:0] data, input logic [1:0] response);
    arvalid = 1'b1;
    araddr  = address;
    rready  = 1'b1;
    check("read address ready", 64'(arready), 64'(1'b1));
    step();
    arvalid = 1'b0;
    check("read data valid", 64'(rvalid), 64'(1'b1));
    check("read data", 64'(rdata), 64'(data));
    check("read response", 64'(rresp), 64'(response));
    step();
    rready = 1'b0;
    check("read data one cycle", 64'(rvalid), 64'(1'b0));
  endtask

  task automatic check_defaults();
    read(12'h000, 32'h0000_0000, OKAY);
    read(12'h004, 32'h0000_0008, OKAY);
    read(12'h008, 32'h0000_0008, OKAY);
    read(12'h00C, 32'h8888_8888, OKAY);
    read(12'h010, 32'h0000_0004, OKAY);
    for (int k = 0; k < 8; k++) begin
      read(12'(32 + 4 * k), 32'h0000_0000, OKAY);
    end
    check("commit default", 64'(commit), 64'(1'b0));
    check("users default", 64'(cfg.users), 64'(4'd8));
    check("iterations default", 64'(cfg.iterations), 64'(4'd8));
    check("beam shift default", 64'(cfg.beam_shift), 64'(32'h8888_8888));
    check("channel shift default", 64'(cfg.channel_shift), 64'(5'd4));
    check("codes default", 64'(cfg.codes[63:0]), 64'(0));
  endtask

  // ===========================================================================
  // Test sequence
  // ===========================================================================

  initial begin
    bus_idle();
    max_users       = 4'd8;
    running         = 1'b0;
    synchronizing   = 1'b1;
    slot_count      = 32'h0123_4567;
    late_estimates  = 16'h1111;
    late_filter     = 16'h2222;
    dropped_symbols = 16'h3333;
    dropped_weights = 16'h4444;
    slot_busy       = 16'h5555;
    slot_busy_max   = 16'h6666;
    repeat (2) step();
    check("ready low in reset", 64'({awready, wready, arready}), 64'(3'b000));
    check("responses low in reset", 64'({bvalid, rvalid}), 64'(2'b00));
    rst_n = 1'b1;
    step();

    // Reset values
    check_defaults();

    // Status registers
    read(12'h100, {20'd0, 4'd4, 4'd8, 2'b00, 1'b1, 1'b0}, OKAY);
    running       = 1'b1;
    synchronizing = 1'b0;
    max_users     = 4'd6;
    read(12'h100, {20'd0, 4'd4, 4'd6, 2'b00, 1'b0, 1'b1}, OKAY);
    read(12'h104, 32'h0123_4567, OKAY);
    read(12'h108, 32'h0000_1111, OKAY);
    read(12'h10C, 32'h0000_2222, OKAY);
    read(12'h110, 32'h0000_3333, OKAY);
    read(12'h114, 32'h0000_4444, OKAY);
    read(12'h118, 32'h0000_5555, OKAY);
    read(12'h11C, 32'h0000_6666, OKAY);

    // Read-only registers ignore writes and answer OKAY
    write(12'h104, 32'hFFFF_FFFF, 4'hF, OKAY);
    read(12'h104, 32'h0123_4567, OKAY);
    write(12'h100, 32'hFFFF_FFFF, 4'hF, OKAY);
    read(12'h100, {20'd0, 4'd4, 4'd6, 2'b00, 1'b0, 1'b1}, OKAY);

    // Every writable register with full strobes
    write(12'h000, 32'hFFFF_FFFF, 4'hF, OKAY);
    read(12'h000, 32'h0000_0001, OKAY);
    check("commit set", 64'(commit), 64'(1'b1));
    write(12'h000, 32'h0000_0000, 4'hF, OKAY);
    check("commit clear", 64'(commit), 64'(1'b0));
    write(12'h004, 32'h0000_0005, 4'hF, OKAY);
    read(12'h004, 32'h0000_0005, OKAY);
    check("users to core", 64'(cfg.users), 64'(4'd5));
    write(12'h008, 32'h0000_000F, 4'hF, OKAY);
    read(12'h008, 32'h0000_000F, OKAY);
    check("iterations to core", 64'(cfg.iterations), 64'(4'd15));
    write(12'h00C, 32'h1234_5678, 4'hF, OKAY);
    read(12'h00C, 32'h1234_5678, OKAY);
    check("beam shift to core", 64'(cfg.beam_shift), 64'(32'h1234_5678));
    write(12'h010, 32'hFFFF_FFE7, 4'hF, OKAY);
    read(12'h010, 32'h0000_0007, OKAY);
    check("channel shift to core", 64'(cfg.channel_shift), 64'(5'd7));
    for (int k = 0; k < 8; k++) begin
      write(12'(32 + 4 * k), 32'hA000_0001 + 32'(k * 32'h0101_0101), 4'hF, OKAY);
    end
    for (int k = 0; k < 8; k++) begin
      read(12'(32 + 4 * k), 32'hA000_0001 + 32'(k * 32'h0101_0101), OKAY);
      check("code to core", 64'(cfg.codes[32 * k +: 32]), 64'(32'hA000_0001 + 32'(k * 32'h0101_0101)));
    end

    // User count clamp with MAX_USERS = 6, then 8
    write(12'h004, 32'h0000_0000, 4'hF, OKAY);
    read(12'h004, 32'h0000_0001, OKAY);
    write(12'h004, 32'h0000_0007, 4'hF, OKAY);
    read(12'h004, 32'h0000_0006, OKAY);
    write(12'h004, 32'h0000_0006, 4'hF, OKAY);
    read(12'h004, 32'h0000_0006, OKAY);
    max_users = 4'd8;
    write(12'h004, 32'h0000_000C, 4'hF, OKAY);
    read(12'h004, 32'h0000_0008, OKAY);
    write(12'h004, 32'h0000_0010, 4'hF, OKAY);
    read(12'h004, 32'h0000_0001, OKAY);
    write(12'h004, 32'h0000_0008, 4'hF, OKAY);
    read(12'h004, 32'h0000_0008, OKAY);

    // Iteration count of zero stores one
    write(12'h008, 32'h0000_0000, 4'hF, OKAY);
    read(12'h008, 32'h0000_0001, OKAY);

    // Byte strobes
    write(12'h00C, 32'hAABB_CCDD, 4'b0101, OKAY);
    read(12'h00C, 32'h12BB_56DD, OKAY);
    write(12'h00C, 32'hAABB_CCDD, 4'b1010, OKAY);
    read(12'h00C, 32'hAABB_CCDD, OKAY);
    write(12'h024, 32'h5566_7788, 4'b1000, OKAY);
    read(12'h024, 32'h5501_0102, OKAY);
    write(12'h004, 32'h0000_0003, 4'b0000, OKAY);
    read(12'h004, 32'h0000_0008, OKAY);
    write(12'h008, 32'h0000_0003, 4'b1110, OKAY);
    read(12'h008, 32'h0000_0001, OKAY);
    write(12'h010, 32'h0000_0003, 4'b0010, OKAY);
    read(12'h010, 32'h0000_0007, OKAY);
    write(12'h000, 32'h0000_0001, 4'b1110, OKAY);
    read(12'h000, 32'h0000_0000, OKAY);

    // Unmapped addresses
    write(12'h014, 32'hFFFF_FFFF, 4'hF, SLVERR);
    write(12'h01C, 32'hFFFF_FFFF, 4'hF, SLVERR);
    write(12'h040, 32'hFFFF_FFFF, 4'hF, SLVERR);
    write(12'h0FC, 32'hFFFF_FFFF, 4'hF, SLVERR);
    write(12'h120, 32'hFFFF_FFFF, 4'hF, SLVERR);
    write(12'hFFC, 32'hFFFF_FFFF, 4'hF, SLVERR);
    read(12'h014, 32'h0000_0000, SLVERR);
    read(12'h018, 32'h0000_0000, SLVERR);
    read(12'h040, 32'h0000_0000, SLVERR);
    read(12'h0FC, 32'h0000_0000, SLVERR);
    read(12'h120, 32'h0000_0000, SLVERR);
    read(12'h800, 32'h0000_0000, SLVERR);
    read(12'h010, 32'h0000_0007, OKAY);

    // Only one valid: no ready
    awvalid = 1'b1;
    awaddr  = 12'h010;
    repeat (3) begin
      step();
      check("no ready on address alone", 64'({awready, wready}), 64'(2'b00));
    end
    awvalid = 1'b0;
    wvalid  = 1'b1;
    wdata   = 32'h1;
    wstrb   = 4'hF;
    repeat (3) begin
      step();
      check("no ready on data alone", 64'({awready, wready}), 64'(2'b00));
    end
    wvalid = 1'b0;
    step();

    // A pending response holds off the next write
    awvalid = 1'b1;
    awaddr  = 12'h010;
    wvalid  = 1'b1;
    wdata   = 32'h0000_0003;
    wstrb   = 4'hF;
    bready  = 1'b0;
    step();
    step();
    awaddr = 12'h010;
    wdata  = 32'h0000_0004;
    repeat (4) begin
      step();
      check("response pending", 64'(bvalid), 64'(1'b1));
      check("no ready while response pending", 64'({awready, wready}), 64'(2'b00));
    end
    bready = 1'b1;
    step();
    check("response taken", 64'(bvalid), 64'(1'b0));
    step();
    check("next write ready", 64'({awready, wready}), 64'(2'b11));
    step();
    awvalid = 1'b0;
    wvalid  = 1'b0;
    step();
    bready = 1'b0;
    read(12'h010, 32'h0000_0004, OKAY);

    // Pending read data holds off the next address
    arvalid = 1'b1;
    araddr  = 12'h00C;
    rready  = 1'b0;
    step();
    araddr = 12'h010;
    repeat (3) begin
      check("read data pending", 64'(rvalid), 64'(1'b1));
      check("no address ready while data pending", 64'(arready), 64'(1'b0));
      check("pending data stable", 64'(rdata), 64'(32'hAABB_CCDD));
      step();
    end
    rready = 1'b1;
    step();
    check("second address waits a cycle", 64'({rvalid, arready}), 64'(2'b01));
    step();
    arvalid = 1'b0;
    check("second read data", 64'(rdata), 64'(32'h0000_0004));
    step();
    rready = 1'b0;

    // Read and write of one register in the same cycle: the read sees the
    // value before the write
    awvalid = 1'b1;
    awaddr  = 12'h00C;
    wvalid  = 1'b1;
    wdata   = 32'h0F0F_0F0F;
    wstrb   = 4'hF;
    bready  = 1'b1;
    step();
    arvalid = 1'b1;
    araddr  = 12'h00C;
    rready  = 1'b1;
    check("same cycle ready", 64'({awready, arready}), 64'(2'b11));
    step();
    awvalid = 1'b0;
    wvalid  = 1'b0;
    arvalid = 1'b0;
    check("same cycle read old value", 64'(rdata), 64'(32'hAABB_CCDD));
    step();
    bus_idle();
    read(12'h00C, 32'h0F0F_0F0F, OKAY);

    // Reset in mid-traffic, then an access in the first cycle after it
    write(12'h000, 32'h1, 4'hF, OKAY);
    awvalid = 1'b1;
    awaddr  = 12'h004;
    wvalid  = 1'b1;
    wdata   = 32'h3;
    wstrb   = 4'hF;
    arvalid = 1'b1;
    araddr  = 12'h008;
    step();
    rst_n = 1'b0;
    #1;
    check("ready drops with reset", 64'({awready, wready, arready}), 64'(3'b000));
    check("responses drop with reset", 64'({bvalid, rvalid}), 64'(2'b00));
    check("commit held until a clock edge", 64'(commit), 64'(1'b1));
    step();
    check("commit cleared at the edge", 64'(commit), 64'(1'b0));
    step();
    check("ready low in reset", 64'({awready, wready, arready}), 64'(3'b000));
    bus_idle();
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    arvalid = 1'b1;
    araddr  = 12'h004;
    rready  = 1'b1;
    awvalid = 1'b1;
    awaddr  = 12'h008;
    wvalid  = 1'b1;
    wdata   = 32'h5;
    wstrb   = 4'hF;
    bready  = 1'b1;
    check("read accepted in first cycle after reset", 64'(arready), 64'(1'b1));
    step();
    arvalid = 1'b0;
    check("first read after reset", 64'({rvalid, rdata}), 64'({1'b1, 32'h0000_0008}));
    check("write ready after reset", 64'({awready, wready}), 64'(2'b11));
    step();
    awvalid = 1'b0;
    wvalid  = 1'b0;
    check("first write after reset", 64'({bvalid, bresp}), 64'({1'b1, OKAY}));
    step();
    bus_idle();
    read(12'h008, 32'h0000_0005, OKAY);
    write(12'h008, 32'h8, 4'hF, OKAY);
    check_defaults();

    finish_bench();
  end

  initial begin
    #10_000_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
