// -----------------------------------------------------------------------------
// bfjd.sv                 Uplink beamformer and joint detector top
// -----------------------------------------------------------------------------

module bfjd
  import bfjd_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  // Antenna chips
  input  logic         ant_tvalid,
  input  logic [159:0] ant_tdata,
  input  logic [2:0]   ant_tuser,

  // Channel estimates
  input  logic         chest_tvalid,
  output logic         chest_tready,
  input  logic [23:0]  chest_tdata,
  input  logic [10:0]  chest_tuser,
  input  logic         chest_tlast,

  // Weights
  output logic         wgt_tvalid,
  input  logic         wgt_tready,
  output logic [19:0]  wgt_tdata,
  output logic [5:0]   wgt_tuser,
  output logic         wgt_tlast,

  // Soft symbols
  output logic         sym_tvalid,
  input  logic         sym_tready,
  output logic [31:0]  sym_tdata,
  output logic [9:0]   sym_tuser,
  output logic         sym_tlast,

  // AXI4-Lite
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  // Scan
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  localparam logic [3:0] MAX_USERS = (LANES == 3) ? 4'd6 : 4'd8;

  logic         core_rst_sync_n;
  logic         cfg_rst_sync_n;

  logic         commit;
  slot_config_t cfg;

  mem_req_t     wgt_req;
  mem_req_t     cov_req;
  mem_req_t     chol_req;
  logic [31:0]  wgt_rdata;
  logic [31:0]  cov_rdata;
  logic [31:0]  chol_rdata;

  // ===========================================================================
  // Resets
  // ===========================================================================

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_rst_sync_n)
  );

  // ===========================================================================
  // Configuration and status
  // ===========================================================================

  axil_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk             (cfg_clk),
    .rst_n           (cfg_rst_sync_n),
    .axil_awvalid    (axil_awvalid),
    .axil_awready    (axil_awready),
    .axil_awaddr     (axil_awaddr),
    .axil_wvalid     (axil_wvalid),
    .axil_wready     (axil_wready),
    .axil_wdata      (axil_wdata),
    .axil_wstrb      (axil_wstrb),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (axil_bready),
    .axil_bresp      (axil_bresp),
    .axil_arvalid    (axil_arvalid),
    .axil_arready    (axil_arready),
    .axil_araddr     (axil_araddr),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (axil_rready),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp),
    .max_users       (MAX_USERS),
    .commit          (commit),
    .cfg             (cfg),
    .running         (1'b0),
    .synchronizing   (1'b1),
    .slot_count      (32'd0),
    .late_estimates  (16'd0),
    .late_filter     (16'd0),
    .dropped_symbols (16'd0),
    .dropped_weights (16'd0),
    .slot_busy       (16'd0),
    .slot_busy_max   (16'd0)
  );

  // ===========================================================================
  // Lane-side macros
  // ===========================================================================

  assign wgt_req  = '0;
  assign cov_req  = '0;
  assign chol_req = '0;

  sram_256x32 u_wgt (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .en    (wgt_req.en),
    .we    (wgt_req.we),
    .wmask (wgt_req.wmask),
    .addr  (wgt_req.addr[7:0]),
    .wdata (wgt_req.wdata),
    .rdata (wgt_rdata)
  );

  sram_512x32 u_cov (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .en    (cov_req.en),
    .we    (cov_req.we),
    .wmask (cov_req.wmask),
    .addr  (cov_req.addr[8:0]),
    .wdata (cov_req.wdata),
    .rdata (cov_rdata)
  );

  sram_512x32 u_chol (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .en    (chol_req.en),
    .we    (chol_req.we),
    .wmask (chol_req.wmask),
    .addr  (chol_req.addr[8:0]),
    .wdata (chol_req.wdata),
    .rdata (chol_rdata)
  );

  // ===========================================================================
  // Stream outputs
  // ===========================================================================

  assign chest_tready = 1'b0;
  assign wgt_tvalid   = 1'b0;
  assign wgt_tdata    = '0;
  assign wgt_tuser    = '0;
  assign wgt_tlast    = 1'b0;
  assign sym_tvalid   = 1'b0;
  assign sym_tdata    = '0;
  assign sym_tuser    = '0;
  assign sym_tlast    = 1'b0;

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
