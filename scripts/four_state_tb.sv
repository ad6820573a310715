// -----------------------------------------------------------------------------
// four_state_tb.sv        Unknown control outputs after reset
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_HALF_NS  = 6.41;
  localparam int  RESET_CYCLES  = 16;
  localparam int  CHECK_FROM    = 8;
  localparam int  BURST_AT      = 1500;
  localparam int  CFG_RESET_AT  = 2200;
  localparam int  CORE_RESET_AT = 2600;
  localparam int  AGAIN_AT      = 3200;
  localparam int  TOTAL_CYCLES  = 4000;
  localparam int  TIMEOUT       = 64;
  localparam int  SIGNALS       = 13;

  logic         core_clk   = 1'b0;
  logic         cfg_clk    = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n  = 1'b0;

  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [11:0]  axil_awaddr  = '0;
  logic         axil_wvalid  = 1'b0;
  logic         axil_wready;
  logic [31:0]  axil_wdata   = '0;
  logic [3:0]   axil_wstrb   = '0;
  logic         axil_bvalid;
  logic         axil_bready  = 1'b0;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [11:0]  axil_araddr  = '0;
  logic         axil_rvalid;
  logic         axil_rready  = 1'b0;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;

  logic         chest_tready;
  logic         wgt_tvalid;
  logic [19:0]  wgt_tdata;
  logic [5:0]   wgt_tuser;
  logic         wgt_tlast;
  logic         sym_tvalid;
  logic [31:0]  sym_tdata;
  logic [9:0]   sym_tuser;
  logic         sym_tlast;
  logic [16:0]  scan_out;

  // Stream inputs idle, consumers ready, functional mode
  bfjd dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .ant_tvalid   (1'b0),
    .ant_tdata    (160'd0),
    .ant_tuser    (3'd0),
    .chest_tvalid (1'b0),
    .chest_tready (chest_tready),
    .chest_tdata  (24'd0),
    .chest_tuser  (11'd0),
    .chest_tlast  (1'b0),
    .wgt_tvalid   (wgt_tvalid),
    .wgt_tready   (1'b1),
    .wgt_tdata    (wgt_tdata),
    .wgt_tuser    (wgt_tuser),
    .wgt_tlast    (wgt_tlast),
    .sym_tvalid   (sym_tvalid),
    .sym_tready   (1'b1),
    .sym_tdata    (sym_tdata),
    .sym_tuser    (sym_tuser),
    .sym_tlast    (sym_tlast),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .scan_in      (17'd0),
    .scan_out     (scan_out),
    .scan_en      (1'b0),
    .test_mode    (1'b0)
  );

  // ===========================================================================
  // Clocks: cfg_clk is core_clk divided by two, rising edges aligned
  // ===========================================================================

  int cycle = 0;

  always begin
    #(CORE_HALF_NS);
    core_clk = 1'b1;
    cfg_clk  = ~cfg_clk;
    #(CORE_HALF_NS);
    core_clk = 1'b0;
    cycle++;
  end

  // ===========================================================================
  // Control outputs, sampled in the low phase of every core cycle
  // ===========================================================================

  string names [SIGNALS] = '{"chest_tready", "wgt_tvalid", "wgt_tlast", "sym_tvalid", "sym_tlast",
                             "axil_awready", "axil_wready", "axil_bvalid", "axil_bresp",
                             "axil_arready", "axil_rvalid", "axil_rresp", "scan_out"};
  int    unknown [SIGNALS];
  int    first_unknown [SIGNALS];
  int    samples = 0;

  function automatic logic [SIGNALS-1:0] unknown_now();
    logic [SIGNALS-1:0] found;
    found[0]  = $isunknown(chest_tready);
    found[1]  = $isunknown(wgt_tvalid);
    found[2]  = $isunknown(wgt_tlast);
    found[3]  = $isunknown(sym_tvalid);
    found[4]  = $isunknown(sym_tlast);
    found[5]  = $isunknown(axil_awready);
    found[6]  = $isunknown(axil_wready);
    found[7]  = $isunknown(axil_bvalid);
    found[8]  = $isunknown(axil_bresp);
    found[9]  = $isunknown(axil_arready);
    found[10] = $isunknown(axil_rvalid);
    found[11] = $isunknown(axil_rresp);
    found[12] = $isunknown(scan_out);
    return found;
  endfunction

  initial begin
    for (int i = 0; i < SIGNALS; i++) begin
      unknown[i] = 0;
      first_unknown[i] = -1;
    end
  end

  always @(negedge core_clk) begin
    if (cycle >= CHECK_FROM) begin
      logic [SIGNALS-1:0] found;
      #(CORE_HALF_NS / 2);
      found = unknown_now();
      samples++;
      for (int i = 0; i < SIGNALS; i++) begin
        if (found[i]) begin
          if (unknown[i] == 0) begin
            first_unknown[i] = cycle;
          end
          unknown[i]++;
        end
      end
    end
  end

  // ===========================================================================
  // AXI4-Lite transfers on cfg_clk, driven in its low phase
  // ===========================================================================

  int transfers = 0;
  int timeouts  = 0;

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(negedge cfg_clk);
    axil_awvalid = 1'b1;
    axil_awaddr  = address;
    axil_wvalid  = 1'b1;
    axil_wdata   = data;
    axil_wstrb   = 4'hF;

    // Ready seen in a low phase means the next rising edge accepts
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (!(axil_awready === 1'b1 && axil_wready === 1'b1) && waited < TIMEOUT);
    if (waited >= TIMEOUT) begin
      timeouts++;
    end
    @(posedge cfg_clk);
    @(negedge cfg_clk);
    axil_awvalid = 1'b0;
    axil_wvalid  = 1'b0;

    // Response taken one cycle after it appears
    waited = 0;
    while (axil_bvalid !== 1'b1 && waited < TIMEOUT) begin
      @(negedge cfg_clk);
      waited++;
    end
    @(negedge cfg_clk);
    axil_bready = 1'b1;
    @(posedge cfg_clk);
    @(negedge cfg_clk);
    axil_bready = 1'b0;
    if (waited >= TIMEOUT) begin
      timeouts++;
    end
    transfers++;
    $display("write 0x%03h = 0x%08h  bresp %b", address, data, axil_bresp);
  endtask

  task automatic read(input logic [11:0] address);
    int waited;
    @(negedge cfg_clk);
    axil_arvalid = 1'b1;
    axil_araddr  = address;
    waited = 0;
    while (axil_arready !== 1'b1 && waited < TIMEOUT) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (waited >= TIMEOUT) begin
      timeouts++;
    end
    @(posedge cfg_clk);
    @(negedge cfg_clk);
    axil_arvalid = 1'b0;
    waited = 0;
    while (axil_rvalid !== 1'b1 && waited < TIMEOUT) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (waited >= TIMEOUT) begin
      timeouts++;
    end
    $display("read  0x%03h = 0x%08h  rresp %b", address, axil_rdata, axil_rresp);
    @(negedge cfg_clk);
    axil_rready = 1'b1;
    @(posedge cfg_clk);
    @(negedge cfg_clk);
    axil_rready = 1'b0;
    transfers++;
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  int failures;

  initial begin
    wait (cycle == RESET_CYCLES);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;

    wait (cycle == BURST_AT);
    write(12'h004, 32'd4);
    write(12'h008, 32'd8);
    write(12'h00C, 32'h7777_7777);
    write(12'h010, 32'd4);
    for (int user = 0; user < 4; user++) begin
      write(12'h020 + 12'(4 * user), 32'h1B1B_1B1B + 32'(user));
    end
    write(12'h0FC, 32'hFFFF_FFFF);
    write(12'h100, 32'hFFFF_FFFF);
    read(12'h004);
    read(12'h020);
    read(12'h100);
    read(12'h104);
    read(12'h800);
    write(12'h000, 32'd1);
    read(12'h000);
    read(12'h11C);

    // Each reset alone, asserted away from a clock edge
    wait (cycle == CFG_RESET_AT);
    #(CORE_HALF_NS / 3);
    cfg_rst_n = 1'b0;
    #(8 * 2 * CORE_HALF_NS);
    cfg_rst_n = 1'b1;

    wait (cycle == CORE_RESET_AT);
    #(CORE_HALF_NS / 3);
    core_rst_n = 1'b0;
    #(8 * 2 * CORE_HALF_NS);
    core_rst_n = 1'b1;

    wait (cycle == AGAIN_AT);
    write(12'h004, 32'd2);
    read(12'h004);
    read(12'h000);

    wait (cycle == TOTAL_CYCLES);
    failures = 0;
    for (int i = 0; i < SIGNALS; i++) begin
      if (unknown[i] == 0) begin
        $display("%s unknown in 0 of %0d samples", names[i], samples);
      end else begin
        $display("%s unknown in %0d of %0d samples, first at cycle %0d", names[i], unknown[i],
                 samples, first_unknown[i]);
      end
      if (unknown[i] != 0) begin
        failures++;
      end
    end
    $display("FIGURE four_state_cycles %0d", TOTAL_CYCLES);
    $display("FIGURE axil_transfers %0d", transfers);
    if (timeouts != 0) begin
      $error("FOUR STATE FAIL: %0d AXI4-Lite transfers timed out", timeouts);
    end else if (failures != 0) begin
      $error("FOUR STATE FAIL: %0d control outputs unknown after reset", failures);
    end else begin
      $display("FOUR STATE PASS");
    end
    $finish;
  end

endmodule
