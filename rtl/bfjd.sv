// -----------------------------------------------------------------------------
// bfjd.sv                 Uplink beamformer and joint detector top
// -----------------------------------------------------------------------------

module bfjd
  import bfjd_pkg::*;
#(
  parameter int LANES = 3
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

  // Scan, stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  logic         core_rst_sync_n;
  logic         cfg_rst_sync_n;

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
  // Sequencer
  // ===========================================================================

  slot_config_t slot_cfg;
  slot_config_t detector_cfg;

  logic         slot_start;
  logic         df2_start;
  logic         start_parity;
  logic         chip_valid;
  logic [159:0] chip_data;
  logic [8:0]   chip_index;
  logic         chip_field;
  logic         field_end;
  logic         chip_enable;
  logic         combiner_loading;

  logic         slot_parity;
  logic         estimates_discard;
  logic [7:0]   weight_select;
  logic         weights_load;

  logic         user_start;
  logic         user_abort;
  logic         user_busy;
  logic         user_done;
  logic [7:0]   user_updated;
  logic         filter_start;
  logic         filter_busy;
  logic         filter_done;
  logic         gram_start;
  logic         gram_busy;
  logic         gram_done;
  logic         cholesky_start;
  logic         cholesky_busy;
  logic         cholesky_done;
  logic         solve_start;
  logic         solve_abort;
  logic         solve_field;
  logic         solve_flag;
  logic         solve_busy;
  logic         solve_done;
  logic [8:0]   symbols_dropped;
  logic         weights_dropped;

  lane_op_t     user_ops     [LANES];
  lane_op_t     filter_ops   [LANES];
  lane_op_t     gram_ops     [LANES];
  lane_op_t     cholesky_ops [LANES];
  lane_op_t     solve_ops    [LANES];
  lane_op_t     lane_ops     [LANES];
  tap_load_t    filter_taps  [LANES];
  tap_load_t    gram_taps    [LANES];
  tap_load_t    lane_taps    [LANES];
  lane_result_t lane_results [LANES];

  mem_req_t     user_wgt_req;
  mem_req_t     combiner_wgt_req;
  mem_req_t     wgt_req;
  mem_req_t     user_cov_req;
  mem_req_t     filter_cov_req;
  mem_req_t     gram_cov_req;
  mem_req_t     cov_req;
  mem_req_t     filter_chol_req;
  mem_req_t     gram_chol_req;
  mem_req_t     cholesky_chol_req;
  mem_req_t     solve_chol_req;
  mem_req_t     chol_req;
  mem_req_t     gram_spare_req;
  mem_req_t     cholesky_spare_req;
  // The spare port writes whole words
  /* verilator lint_off UNUSEDSIGNAL */
  mem_req_t     spare_req;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]  wgt_rdata;
  logic [31:0]  cov_rdata;
  logic [31:0]  chol_rdata;

  logic         lanes_enable;
  logic         combiner_enable;
  logic         gram_enable;
  logic         cholesky_enable;
  logic         solve_enable;

  sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .commit             (commit),
    .cfg                (cfg),
    .max_users          (max_users),
    .slot_cfg           (slot_cfg),
    .detector_cfg       (detector_cfg),
    .slot_start         (slot_start),
    .df2_start          (df2_start),
    .start_parity       (start_parity),
    .chip_valid         (chip_valid),
    .chip_field         (chip_field),
    .field_end          (field_end),
    .chip_enable        (chip_enable),
    .combiner_loading   (combiner_loading),
    .slot_parity        (slot_parity),
    .estimates_discard  (estimates_discard),
    .weight_select      (weight_select),
    .weights_load       (weights_load),
    .user_start         (user_start),
    .user_abort         (user_abort),
    .user_busy          (user_busy),
    .user_done          (user_done),
    .user_updated       (user_updated),
    .filter_start       (filter_start),
    .filter_busy        (filter_busy),
    .filter_done        (filter_done),
    .gram_start         (gram_start),
    .gram_busy          (gram_busy),
    .gram_done          (gram_done),
    .cholesky_start     (cholesky_start),
    .cholesky_busy      (cholesky_busy),
    .cholesky_done      (cholesky_done),
    .solve_start        (solve_start),
    .solve_abort        (solve_abort),
    .solve_field        (solve_field),
    .solve_flag         (solve_flag),
    .solve_busy         (solve_busy),
    .solve_done         (solve_done),
    .symbols_dropped    (symbols_dropped),
    .weights_dropped    (weights_dropped),
    .user_ops           (user_ops),
    .filter_ops         (filter_ops),
    .gram_ops           (gram_ops),
    .cholesky_ops       (cholesky_ops),
    .solve_ops          (solve_ops),
    .lane_ops           (lane_ops),
    .filter_taps        (filter_taps),
    .gram_taps          (gram_taps),
    .lane_taps          (lane_taps),
    .user_wgt_req       (user_wgt_req),
    .combiner_wgt_req   (combiner_wgt_req),
    .wgt_req            (wgt_req),
    .user_cov_req       (user_cov_req),
    .filter_cov_req     (filter_cov_req),
    .gram_cov_req       (gram_cov_req),
    .cov_req            (cov_req),
    .filter_chol_req    (filter_chol_req),
    .gram_chol_req      (gram_chol_req),
    .cholesky_chol_req  (cholesky_chol_req),
    .solve_chol_req     (solve_chol_req),
    .chol_req           (chol_req),
    .gram_spare_req     (gram_spare_req),
    .cholesky_spare_req (cholesky_spare_req),
    .spare_req          (spare_req),
    .lanes_enable       (lanes_enable),
    .combiner_enable    (combiner_enable),
    .gram_enable        (gram_enable),
    .cholesky_enable    (cholesky_enable),
    .solve_enable       (solve_enable),
    .running            (running),
    .synchronizing      (synchronizing),
    .slot_count         (slot_count),
    .late_estimates     (late_estimates),
    .late_filter        (late_filter),
    .dropped_symbols    (dropped_symbols),
    .dropped_weights    (dropped_weights),
    .slot_busy          (slot_busy),
    .slot_busy_max      (slot_busy_max)
  );

  // ===========================================================================
  // Clock gates
  // ===========================================================================

  logic             combiner_clk;
  logic             gram_clk;
  logic             cholesky_clk;
  logic             solve_clk;
  logic [LANES-1:0] lane_clk;

  clock_gate u_combiner_gate (
    .clk       (core_clk),
    .enable    (combiner_enable),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gclk      (combiner_clk)
  );

  clock_gate u_gram_gate (
    .clk       (core_clk),
    .enable    (gram_enable),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gclk      (gram_clk)
  );

  clock_gate u_cholesky_gate (
    .clk       (core_clk),
    .enable    (cholesky_enable),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gclk      (cholesky_clk)
  );

  clock_gate u_solve_gate (
    .clk       (core_clk),
    .enable    (solve_enable),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gclk      (solve_clk)
  );

  // ===========================================================================
  // Shared lanes
  // ===========================================================================

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    clock_gate u_gate (
      .clk       (core_clk),
      .enable    (lanes_enable),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .gclk      (lane_clk[i])
    );

    lane u_lane (
      .clk    (lane_clk[i]),
      .rst_n  (core_rst_sync_n),
      .op     (lane_ops[i]),
      .taps   (lane_taps[i]),
      .result (lane_results[i])
    );
  end

  // Results reach only the task that holds the lanes, so no idle task
  // takes another task's result for its own
  lane_result_t user_results     [LANES];
  lane_result_t filter_results   [LANES];
  lane_result_t gram_results     [LANES];
  lane_result_t cholesky_results [LANES];
  lane_result_t solve_results    [LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      user_results[i]           = lane_results[i];
      user_results[i].valid     = lane_results[i].valid && user_busy;
      filter_results[i]         = lane_results[i];
      filter_results[i].valid   = lane_results[i].valid && filter_busy;
      gram_results[i]           = lane_results[i];
      gram_results[i].valid     = lane_results[i].valid && gram_busy;
      cholesky_results[i]       = lane_results[i];
      cholesky_results[i].valid = lane_results[i].valid && cholesky_busy;
      solve_results[i]          = lane_results[i];
      solve_results[i].valid    = lane_results[i].valid && solve_busy;
    end
  end

  // ===========================================================================
  // Antenna chips, combiner and data field
  // ===========================================================================

  logic         word_valid;
  logic [8:0]   word_chip;
  logic [1:0]   word_pair;
  logic [31:0]  word_data;
  logic         df_read_valid;
  logic [10:0]  df_read_address;
  logic         df_read_ready;
  logic         spare_ready;
  // The filter counts its read latency itself
  /* verilator lint_off UNUSEDSIGNAL */
  logic         df_read_data_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         spare_rvalid;
  logic [31:0]  df_read_data;

  ant_rx u_ant_rx (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .enable      (chip_enable),
    .ant_tvalid  (ant_tvalid),
    .ant_tdata   (ant_tdata),
    .ant_tuser   (ant_tuser),
    .slot_start  (slot_start),
    .df2_start   (df2_start),
    .slot_parity (start_parity),
    .chip_valid  (chip_valid),
    .chip_data   (chip_data),
    .chip_index  (chip_index),
    .chip_field  (chip_field),
    .field_end   (field_end)
  );

  combiner u_combiner (
    .clk        (combiner_clk),
    .rst_n      (core_rst_sync_n),
    .load       (weights_load),
    .select     (weight_select),
    .wgt_req    (combiner_wgt_req),
    .wgt_rdata  (wgt_rdata),
    .loading    (combiner_loading),
    .chip_valid (chip_valid),
    .chip_data  (chip_data),
    .chip_index (chip_index),
    .beam_shift (slot_cfg.beam_shift),
    .word_valid (word_valid),
    .word_chip  (word_chip),
    .word_pair  (word_pair),
    .word_data  (word_data)
  );

  df_buffer u_df_buffer (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .write_valid      (word_valid),
    .write_chip       (word_chip),
    .write_pair       (word_pair),
    .write_data       (word_data),
    .read_start       (filter_start),
    .read_valid       (df_read_valid),
    .read_address     (df_read_address),
    .read_ready       (df_read_ready),
    .spare_valid      (spare_req.en),
    .spare_write      (spare_req.we),
    .spare_address    (spare_req.addr[6:0]),
    .spare_wdata      (spare_req.wdata),
    .spare_ready      (spare_ready),
    .read_data_valid  (df_read_data_valid),
    .spare_data_valid (spare_rvalid),
    .read_data        (df_read_data)
  );

  // ===========================================================================
  // Per-user task with its stream ports
  // ===========================================================================

  logic         est_start;
  logic [2:0]   est_user;
  logic         est_parity;
  logic         est_stop;
  logic         est_valid;
  logic [6:0]   est_index;
  logic [23:0]  est_data;
  logic         est_last;
  logic         push;
  logic [2:0]   push_user;
  logic [2:0]   push_antenna;
  logic [19:0]  push_data;

  chest_rx u_chest_rx (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .chest_tvalid (chest_tvalid),
    .chest_tready (chest_tready),
    .chest_tdata  (chest_tdata),
    .chest_tuser  (chest_tuser),
    .chest_tlast  (chest_tlast),
    .discard      (estimates_discard),
    .load_start   (est_start),
    .load_user    (est_user),
    .load_parity  (est_parity),
    .load_stop    (est_stop),
    .est_valid    (est_valid),
    .est_index    (est_index),
    .est_data     (est_data),
    .est_last     (est_last)
  );

  task_user #(
    .LANES (LANES)
  ) u_task_user (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .start        (user_start),
    .abort        (user_abort),
    .busy         (user_busy),
    .done         (user_done),
    .cfg          (slot_cfg),
    .sel          (weight_select),
    .slot_parity  (slot_parity),
    .updated      (user_updated),
    .lane_op      (user_ops),
    .lane_result  (user_results),
    .cov_req      (user_cov_req),
    .cov_rdata    (cov_rdata),
    .wgt_req      (user_wgt_req),
    .wgt_rdata    (wgt_rdata),
    .est_start    (est_start),
    .est_user     (est_user),
    .est_parity   (est_parity),
    .est_stop     (est_stop),
    .est_valid    (est_valid),
    .est_index    (est_index),
    .est_data     (est_data),
    .est_last     (est_last),
    .push         (push),
    .push_user    (push_user),
    .push_antenna (push_antenna),
    .push_data    (push_data)
  );

  wgt_tx u_wgt_tx (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .push         (push),
    .push_user    (push_user),
    .push_antenna (push_antenna),
    .push_data    (push_data),
    .dropped      (weights_dropped),
    .wgt_tvalid   (wgt_tvalid),
    .wgt_tready   (wgt_tready),
    .wgt_tdata    (wgt_tdata),
    .wgt_tuser    (wgt_tuser),
    .wgt_tlast    (wgt_tlast)
  );

  // ===========================================================================
  // Matched filter
  // ===========================================================================

  task_filter #(
    .LANES (LANES)
  ) u_task_filter (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .start           (filter_start),
    .busy            (filter_busy),
    .done            (filter_done),
    .cfg             (detector_cfg),
    .lane_op         (filter_ops),
    .lane_taps       (filter_taps),
    .lane_result     (filter_results),
    .cov_req         (filter_cov_req),
    .cov_rdata       (cov_rdata),
    .chol_req        (filter_chol_req),
    .chol_rdata      (chol_rdata),
    .df_read_valid   (df_read_valid),
    .df_read_address (df_read_address),
    .df_read_ready   (df_read_ready),
    .df_read_data    (df_read_data)
  );

  // ===========================================================================
  // Gram, Cholesky and substitution
  // ===========================================================================

  // The exponent is held for the slot; the noise-variance change aligns to it
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]   exponent;
  /* verilator lint_on UNUSEDSIGNAL */

  task_gram #(
    .LANES (LANES)
  ) u_task_gram (
    .clk          (gram_clk),
    .rst_n        (core_rst_sync_n),
    .start        (gram_start),
    .cfg          (detector_cfg),
    .busy         (gram_busy),
    .done         (gram_done),
    .exponent     (exponent),
    .lane_op      (gram_ops),
    .lane_result  (gram_results),
    .lane_taps    (gram_taps),
    .cov_req      (gram_cov_req),
    .cov_rdata    (cov_rdata),
    .chol_req     (gram_chol_req),
    .chol_rdata   (chol_rdata),
    .spare_req    (gram_spare_req),
    .spare_ready  (spare_ready),
    .spare_rdata  (df_read_data),
    .spare_rvalid (spare_rvalid)
  );

  task_cholesky #(
    .LANES (LANES)
  ) u_task_cholesky (
    .clk          (cholesky_clk),
    .rst_n        (core_rst_sync_n),
    .start        (cholesky_start),
    .cfg          (detector_cfg),
    .busy         (cholesky_busy),
    .done         (cholesky_done),
    .lane_op      (cholesky_ops),
    .lane_result  (cholesky_results),
    .chol_req     (cholesky_chol_req),
    .chol_rdata   (chol_rdata),
    .spare_req    (cholesky_spare_req),
    .spare_ready  (spare_ready),
    .spare_rdata  (df_read_data),
    .spare_rvalid (spare_rvalid)
  );

  logic         row_load;
  logic         row_ready;
  logic [255:0] row_symbols;
  logic [3:0]   row_users;
  logic [4:0]   row_symbol;
  logic         row_field;
  logic         row_flag;
  logic         row_last;
  logic         tx_flush;
  logic [3:0]   tx_held;
  logic         tx_idle;

  task_solve #(
    .LANES (LANES)
  ) u_task_solve (
    .clk         (solve_clk),
    .rst_n       (core_rst_sync_n),
    .start       (solve_start),
    .abort       (solve_abort),
    .field       (solve_field),
    .flag        (solve_flag),
    .cfg         (detector_cfg),
    .busy        (solve_busy),
    .done        (solve_done),
    .dropped     (symbols_dropped),
    .lane_op     (solve_ops),
    .lane_result (solve_results),
    .chol_req    (solve_chol_req),
    .chol_rdata  (chol_rdata),
    .row_load    (row_load),
    .row_ready   (row_ready),
    .row_symbols (row_symbols),
    .row_users   (row_users),
    .row_symbol  (row_symbol),
    .row_field   (row_field),
    .row_flag    (row_flag),
    .row_last    (row_last),
    .tx_flush    (tx_flush),
    .tx_held     (tx_held),
    .tx_idle     (tx_idle)
  );

  sym_tx u_sym_tx (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .row_load    (row_load),
    .row_ready   (row_ready),
    .row_symbols (row_symbols),
    .row_users   (row_users),
    .row_symbol  (row_symbol),
    .row_field   (row_field),
    .row_flag    (row_flag),
    .row_last    (row_last),
    .flush       (tx_flush),
    .held        (tx_held),
    .idle        (tx_idle),
    .sym_tvalid  (sym_tvalid),
    .sym_tready  (sym_tready),
    .sym_tdata   (sym_tdata),
    .sym_tuser   (sym_tuser),
    .sym_tlast   (sym_tlast)
  );

  // ===========================================================================
  // Lane-side macros
  // ===========================================================================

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
  // Scan
  // ===========================================================================

  assign scan_out = '0;

endmodule
