// -----------------------------------------------------------------------------
// tb_task_filter.sv       Testbench of the matched filter against the model
// -----------------------------------------------------------------------------

module tb_task_filter;
  import bfjd_pkg::*;

  parameter int LANES = 4;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic         busy;
  logic         done;
  slot_config_t cfg;

  lane_op_t     lane_op     [LANES];
  tap_load_t    lane_taps   [LANES];
  lane_result_t lane_result [LANES];
  mem_req_t     cov_req;
  mem_req_t     chol_req;
  logic [31:0]  cov_rdata;
  logic [31:0]  chol_rdata;

  logic         df_read_valid;
  logic [10:0]  df_read_address;
  logic         df_read_ready;
  logic [31:0]  df_read_data;
  logic         gate = 1'b1;
  logic         buffer_ready;
  logic         buffer_data_valid;
  logic         spare_ready;
  logic         spare_data_valid;
  logic         write_valid = 1'b0;
  logic [8:0]   write_chip = '0;
  logic [1:0]   write_pair = '0;
  logic [31:0]  write_data = '0;

  always #6.41 clk = ~clk;

  task_filter #(.LANES(LANES)) u_filter (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (start),
    .busy            (busy),
    .done            (done),
    .cfg             (cfg),
    .lane_op         (lane_op),
    .lane_taps       (lane_taps),
    .lane_result     (lane_result),
    .cov_req         (cov_req),
    .cov_rdata       (cov_rdata),
    .chol_req        (chol_req),
    .chol_rdata      (chol_rdata),
    .df_read_valid   (df_read_valid),
    .df_read_address (df_read_address),
    .df_read_ready   (df_read_ready),
    .df_read_data    (df_read_data)
  );

  // ready may drop in any cycle, so the bench closes a gate at random
  assign df_read_ready = buffer_ready && gate;

  df_buffer u_df (
    .clk              (clk),
    .rst_n            (rst_n),
    .write_valid      (write_valid),
    .write_chip       (write_chip),
    .write_pair       (write_pair),
    .write_data       (write_data),
    .read_start       (start),
    .read_valid       (df_read_valid && gate),
    .read_address     (df_read_address),
    .read_ready       (buffer_ready),
    .spare_valid      (1'b0),
    .spare_write      (1'b0),
    .spare_address    (7'd0),
    .spare_wdata      (32'd0),
    .spare_ready      (spare_ready),
    .read_data_valid  (buffer_data_valid),
    .spare_data_valid (spare_data_valid),
    .read_data        (df_read_data)
  );

  sram_512x32 u_cov (
    .clk   (clk),
    .rst_n (rst_n),
    .en    (cov_req.en),
    .we    (cov_req.we),
    .wmask (cov_req.wmask),
    .addr  (cov_req.addr[8:0]),
    .wdata (cov_req.wdata),
    .rdata (cov_rdata)
  );

  sram_512x32 u_chol (
    .clk   (clk),
    .rst_n (rst_n),
    .en    (chol_req.en),
    .we    (chol_req.we),
    .wmask (chol_req.wmask),
    .addr  (chol_req.addr[8:0]),
    .wdata (chol_req.wdata),
    .rdata (chol_rdata)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    lane u_lane (
      .clk    (clk),
      .rst_n  (rst_n),
      .op     (lane_op[i]),
      .taps   (lane_taps[i]),
      .result (lane_result[i])
    );
  end

  // ===========================================================================
  // Vectors and checks
  // ===========================================================================

  string       data;
  int          users;
  int          stall_percent = 0;
  int          lead = 975;
  int          reset_at = 0;
  logic [31:0] cov_words    [512];
  logic [31:0] chol_words   [512];
  logic [31:0] expect_words [176];
  logic [31:0] field_words  [DF_WORDS];
  logic [31:0] code_words   [8];
  int          errors;
  longint      cycle;
  longint      started;
  longint      finished;
  int          requests;

  always @(posedge clk) cycle <= cycle + 1;

  bit     show_gaps = 1'b0;
  longint gap_start = -1;

  always @(posedge clk) begin
    if (show_gaps && u_filter.busy) begin
      if (!(df_read_valid && df_read_ready) && u_filter.issue_active) begin
        if (gap_start < 0) gap_start = cycle;
      end else if (gap_start >= 0) begin
        $display("gap %0d cycles at %0d before pair %0d group %0d batch %0d symbol %0d beam %0d",
                 cycle - gap_start, gap_start - started, u_filter.pair, u_filter.group,
                 u_filter.batch, u_filter.symbol, u_filter.beam);
        gap_start = -1;
      end
    end
  end

  always @(posedge clk) begin
    if (df_read_valid && df_read_ready) requests++;
    if (lane_result[0].valid && u_filter.held != '0) begin
      errors++;
      $display("MISMATCH at %0d: results arrive while older results are held", cycle);
    end
    if (stall_percent > 0) gate <= ($urandom_range(0, 99) >= stall_percent);
  end

  task automatic write_field(input bit test_field, input int spacing_x10000, input int lag);
    automatic longint first = cycle;
    for (int c = 0; c < FIELD_CHIPS; c++) begin
      while (cycle < first + (longint'(c) * spacing_x10000) / 10000) @(negedge clk);
      repeat (lag) @(negedge clk);
      for (int p = 0; p < 4; p++) begin
        write_valid = 1'b1;
        write_chip  = 9'(c);
        write_pair  = 2'(p);
        write_data  = test_field ? field_words[4 * c + p] : $urandom;
        @(negedge clk);
        write_valid = 1'b0;
        @(negedge clk);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("data=%s", data)) $fatal(1, "no +data=DIR");
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("lead=%d", lead));
    void'($value$plusargs("reset_at=%d", reset_at));
    show_gaps = $test$plusargs("gaps");
    begin
      int handle;
      handle = $fopen({data, "/sizes.txt"}, "r");
      if (handle == 0 || $fscanf(handle, "%d", users) != 1) $fatal(1, "cannot read %s/sizes.txt", data);
      $fclose(handle);
    end
    $readmemh({data, "/cov.hex"},    cov_words);
    $readmemh({data, "/chol.hex"},   chol_words);
    $readmemh({data, "/expect.hex"}, expect_words);
    $readmemh({data, "/field.hex"},  field_words);
    $readmemh({data, "/codes.hex"},  code_words);
    errors   = 0;
    cycle    = 0;
    requests = 0;

    cfg = '0;
    cfg.users = 4'(users);
    for (int k = 0; k < 8; k++) cfg.codes[32*k +: 32] = code_words[k];
    for (int w = 0; w < 512; w++) begin
      u_cov.u_sram.mem[w]  = cov_words[w];
      u_chol.u_sram.mem[w] = chol_words[w];
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // two fields before the test field, so that its S is 16
    write_field(1'b0, 80000, 6);
    write_field(1'b0, 80000, 6);
    write_field(1'b1, 80000, 6);
    repeat (20) @(negedge clk);

    // a reset in mid-field restarts S at 1: the field is written again from
    // the first cycle after the reset, and Z of every user is formed again
    if (reset_at > 0) begin
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      repeat (reset_at) @(negedge clk);
      rst_n = 1'b0;
      repeat (3) @(negedge clk);
      rst_n = 1'b1;
      write_field(1'b1, 80000, 0);
      repeat (20) @(negedge clk);
    end

    // the next field starts lead cycles after the filter, at the chip rate
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    started = cycle;
    fork
      begin
        while (!done) @(negedge clk);
        finished = cycle;
      end
      begin
        repeat (lead) @(negedge clk);
        write_field(1'b0, 609375, 6);
      end
    join_any
    while (!done) @(negedge clk);
    repeat (5) @(negedge clk);

    for (int w = 0; w < 176; w++) begin
      if (u_chol.u_sram.mem[w] !== expect_words[w]) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH u_chol word %0d (user %0d, symbol %0d): %08x, expected %08x",
                   w, w % 8, w / 8, u_chol.u_sram.mem[w], expect_words[w]);
        end
      end
    end
    `ifdef LANE_STANDIN
    errors += lane_standin_pkg::hazards;
    `endif
    $display("task_filter: K = %0d, %0d cycles from start to done, %0d chip reads, stall %0d%%",
             users, finished - started, requests, stall_percent);
    if (errors != 0) $fatal(1, "FAIL task_filter: %0d errors", errors);
    $display("PASS task_filter");
    $finish;
  end

endmodule
