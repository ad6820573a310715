// -----------------------------------------------------------------------------
// scan_shift_tb.sv        Shift-mode flush of every scan chain
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  // CHAINS and LENGTH[] come from the chain list of the layout
  `include "scan_chains.svh"

  localparam real HALF_PERIOD_NS = 25.0;
  localparam int  FLUSH          = 1344;
  localparam int  MARKER         = 7;
  localparam int  PATTERN        = 1344;
  localparam int  PEEK           = FLUSH + MARKER + PATTERN;
  localparam int  PEEKS          = 8;

  logic         core_clk = 1'b0;
  logic         cfg_clk  = 1'b0;
  logic [16:0]  scan_in  = '0;
  logic [16:0]  scan_out;

  logic         axil_awready;
  logic         axil_wready;
  logic         axil_bvalid;
  logic [1:0]   axil_bresp;
  logic         axil_arready;
  logic         axil_rvalid;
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

  // Shift mode with both resets inactive through the test bypass
  bfjd dut (
    .core_clk     (core_clk),
    .core_rst_n   (1'b1),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (1'b1),
    .ant_tvalid   (1'b0),
    .ant_tdata    (160'd0),
    .ant_tuser    (3'd0),
    .chest_tvalid (1'b0),
    .chest_tready (chest_tready),
    .chest_tdata  (24'd0),
    .chest_tuser  (11'd0),
    .chest_tlast  (1'b0),
    .wgt_tvalid   (wgt_tvalid),
    .wgt_tready   (1'b0),
    .wgt_tdata    (wgt_tdata),
    .wgt_tuser    (wgt_tuser),
    .wgt_tlast    (wgt_tlast),
    .sym_tvalid   (sym_tvalid),
    .sym_tready   (1'b0),
    .sym_tdata    (sym_tdata),
    .sym_tuser    (sym_tuser),
    .sym_tlast    (sym_tlast),
    .axil_awvalid (1'b0),
    .axil_awready (axil_awready),
    .axil_awaddr  (12'd0),
    .axil_wvalid  (1'b0),
    .axil_wready  (axil_wready),
    .axil_wdata   (32'd0),
    .axil_wstrb   (4'd0),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (1'b0),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (1'b0),
    .axil_arready (axil_arready),
    .axil_araddr  (12'd0),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (1'b0),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .scan_en      (1'b1),
    .test_mode    (1'b1)
  );

  // ===========================================================================
  // Shifted bits: zeros, a marker with the chain number, a pseudo-random
  // pattern of 15-bit maximal length, then zeros
  // ===========================================================================

  logic pattern_bits [CHAINS][PATTERN];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [14:0] state;
      state = 15'h5A5A ^ 15'(chain * 397) | 15'h0001;
      for (int i = 0; i < PATTERN; i++) begin
        pattern_bits[chain][i] = state[14];
        state = {state[13:0], state[14] ^ state[13]};
      end
    end
  end

  function automatic logic input_bit(int chain, int cycle);
    int offset;
    offset = cycle - FLUSH;
    if (offset < 0) begin
      return 1'b0;
    end
    if (offset < MARKER) begin
      if (offset == 0 || offset == MARKER - 1) begin
        return 1'b1;
      end
      return chain[offset - 1];
    end
    offset = offset - MARKER;
    if (offset < PATTERN) begin
      return pattern_bits[chain][offset];
    end
    return 1'b0;
  endfunction

  // ===========================================================================
  // Order: after n edges the flop at position p holds the bit of cycle n - p.
  // Every listed flop is checked by name in the last PEEKS cycles up to PEEK,
  // so that two flops out of order show in all but 1 of 2^PEEKS cases.
  // ===========================================================================

  int order_errors [CHAINS];

  task automatic observe(int cycle, int chain, int position, logic value);
    logic expected;
    expected = input_bit(chain, cycle - position);
    if (value !== expected) begin
      if (order_errors[chain] < 4) begin
        $display("chain %0d: cycle %0d flop %0d holds %b, expected %b", chain, cycle, position, value,
                 expected);
      end
      order_errors[chain]++;
    end
  endtask

  // observe() for each flop of the chain list
  `include "scan_flops.svh"

  // ===========================================================================
  // Shift
  // ===========================================================================

  int longest;
  int total;
  int errors [CHAINS];
  int checked [CHAINS];
  int failed_chains;
  logic expected;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      checked[chain] = 0;
      order_errors[chain] = 0;
      if (LENGTH[chain] > longest) begin
        longest = LENGTH[chain];
      end
    end
    if (FLUSH < longest || PATTERN < longest) begin
      $error("SCAN SHIFT FAIL: flush and pattern must each be at least the longest chain (%0d)", longest);
      $finish;
    end
    total = PEEK + longest + 1;

    // Each cycle: sample scan_out while the clock is low, set scan_in, then
    // one rising edge. After n edges scan_out holds the bit of cycle n - LENGTH.
    for (int cycle = 0; cycle < total; cycle++) begin
      #(HALF_PERIOD_NS / 2);
      if (cycle > PEEK - PEEKS && cycle <= PEEK) begin
        peek_flops(cycle);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          expected = input_bit(chain, cycle - LENGTH[chain]);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("chain %0d: cycle %0d scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = input_bit(chain, cycle);
      end
      #(HALF_PERIOD_NS / 2);
      core_clk = 1'b1;
      cfg_clk  = 1'b1;
      #(HALF_PERIOD_NS);
      core_clk = 1'b0;
      cfg_clk  = 1'b0;
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d: scan_out %0d of %0d bits wrong, flops %0d wrong", chain,
               LENGTH[chain], errors[chain], checked[chain], order_errors[chain]);
      if (errors[chain] != 0 || order_errors[chain] != 0) begin
        failed_chains++;
      end
    end
    $display("FIGURE shift_cycles %0d", total);
    if (failed_chains == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, CHAINS);
    end
    $finish;
  end

endmodule
