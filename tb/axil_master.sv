// -----------------------------------------------------------------------------
// axil_master.sv          AXI4-Lite master with protocol checks
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module axil_master (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        armed,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  import bench_pkg::*;

  localparam int TIMEOUT = 64;

  // edges from the start of the last write or read to its acceptance
  int write_wait;
  int read_wait;

  initial begin
    write_wait = 0;
    read_wait  = 0;
    awvalid = 1'b0;
    awaddr  = '0;
    wvalid  = 1'b0;
    wdata   = '0;
    wstrb   = '0;
    bready  = 1'b0;
    arvalid = 1'b0;
    araddr  = '0;
    rready  = 1'b0;
  end

  // ===========================================================================
  // Drive timing: signals change only while the clock is low
  // ===========================================================================

  // Outputs are driven with blocking assignments in the low phase of the
  // clock, because tasks run in an initial process where the simulator turns
  // nonblocking assignments into blocking ones. A caller already in the low
  // phase (just after a reset release at a falling edge) drives at once.
  task automatic low_phase();
    if (clk !== 1'b0)
      @(negedge clk);
  endtask

  // ===========================================================================
  // Write: address and data together, response in the next cycle
  // ===========================================================================

  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                       output logic [1:0] resp);
    int waited;
    low_phase();
    awvalid = 1'b1;
    awaddr  = addr;
    wvalid  = 1'b1;
    wdata   = data;
    wstrb   = strb;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (awready != wready)
        fail($sformatf("axil: awready %0d and wready %0d differ at 0x%03h", awready, wready, addr));
      if (waited > TIMEOUT)
        fail($sformatf("axil: write to 0x%03h not accepted in %0d cycles", addr, TIMEOUT));
    end while (!(awready && wready));
    write_wait = waited;
    @(negedge clk);
    awvalid = 1'b0;
    wvalid  = 1'b0;
    bready  = 1'b1;
    @(posedge clk);
    if (!bvalid)
      fail($sformatf("axil: no write response in the cycle after the write to 0x%03h", addr));
    resp = bresp;
    @(negedge clk);
    bready = 1'b0;
  endtask

  // ===========================================================================
  // Read: data in the cycle after the address
  // ===========================================================================

  task automatic read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int waited;
    low_phase();
    arvalid = 1'b1;
    araddr  = addr;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > TIMEOUT)
        fail($sformatf("axil: read of 0x%03h not accepted in %0d cycles", addr, TIMEOUT));
    end while (!arready);
    read_wait = waited;
    @(negedge clk);
    arvalid = 1'b0;
    rready  = 1'b1;
    @(posedge clk);
    if (!rvalid)
      fail($sformatf("axil: no read data in the cycle after the read of 0x%03h", addr));
    data = rdata;
    resp = rresp;
    @(negedge clk);
    rready = 1'b0;
  endtask

  // ===========================================================================
  // Held read: rready low for 'hold' cycles while a second address waits
  // ===========================================================================

  // The data of the first read must stay valid and unchanged, and the second
  // address must not be taken while that data waits.
  task automatic read_held(input logic [11:0] first, input logic [11:0] second, input int hold,
                           output logic [31:0] first_data, output logic [31:0] second_data);
    int waited;
    low_phase();
    arvalid = 1'b1;
    araddr  = first;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > TIMEOUT)
        fail($sformatf("axil: read of 0x%03h not accepted in %0d cycles", first, TIMEOUT));
    end while (!arready);
    @(negedge clk);
    araddr = second;
    @(posedge clk);
    if (!rvalid)
      fail($sformatf("axil: no read data in the cycle after the read of 0x%03h", first));
    first_data = rdata;
    for (int i = 0; i <= hold; i++) begin
      if (arready)
        fail($sformatf("axil: read of 0x%03h accepted while the data of 0x%03h waits", second, first));
      if (!rvalid || rdata !== first_data)
        fail($sformatf("axil: data of 0x%03h not held while rready is low (valid %0d, 0x%08h, was 0x%08h)",
                       first, rvalid, rdata, first_data));
      if (i < hold)
        @(posedge clk);
    end
    @(negedge clk);
    rready = 1'b1;
    @(posedge clk);
    if (!rvalid || rdata !== first_data)
      fail($sformatf("axil: data of 0x%03h lost when rready rose (valid %0d, 0x%08h, was 0x%08h)",
                     first, rvalid, rdata, first_data));
    @(negedge clk);
    rready = 1'b0;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > TIMEOUT)
        fail($sformatf("axil: read of 0x%03h not accepted in %0d cycles", second, TIMEOUT));
    end while (!arready);
    @(negedge clk);
    arvalid = 1'b0;
    rready  = 1'b1;
    @(posedge clk);
    if (!rvalid)
      fail($sformatf("axil: no read data in the cycle after the read of 0x%03h", second));
    second_data = rdata;
    @(negedge clk);
    rready = 1'b0;
  endtask

  // ===========================================================================
  // Checked forms
  // ===========================================================================

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    write(addr, data, 4'hF, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("axil: write to 0x%03h answered %0d, expected OKAY", addr, resp));
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected,
                             input logic [31:0] mask, input string name);
    logic [31:0] data;
    logic [1:0]  resp;
    read(addr, data, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("axil: read of %s answered %0d, expected OKAY", name, resp));
    if ((data & mask) != (expected & mask))
      fail($sformatf("axil: %s read 0x%08h, expected 0x%08h (mask 0x%08h)", name, data, expected, mask));
  endtask

  task automatic read_value(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    read(addr, data, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("axil: read of 0x%03h answered %0d, expected OKAY", addr, resp));
  endtask

  // ===========================================================================
  // Slave outputs in reset
  // ===========================================================================

  always @(posedge clk) begin
    if (armed && !rst_n && (awready || wready || arready || bvalid || rvalid))
      fail($sformatf("axil: slave output high during cfg reset (aw %0d w %0d ar %0d b %0d r %0d)",
                     awready, wready, arready, bvalid, rvalid));
  end

endmodule
