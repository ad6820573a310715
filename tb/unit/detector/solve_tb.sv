// -----------------------------------------------------------------------------
// solve_tb.sv             Unit bench of task_solve and sym_tx
// -----------------------------------------------------------------------------

// Plusargs: +case=DIR (from make_cases.py), +ready=PERCENT of cycles with
// sym_tready high, +hold=CYCLE from which sym_tready stays low, +abort=CYCLE.
module solve_tb;
  import bfjd_pkg::*;

  parameter int LANES = 4;

  `include "detector_check.svh"

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // ===========================================================================
  // Unit under test
  // ===========================================================================

  lane_op_t     ops     [LANES];
  lane_op_t     foreign [LANES];
  lane_op_t     merged  [LANES];
  lane_result_t results [LANES];
  mem_req_t     chol_req;
  logic [31:0]  chol_rdata;
  slot_config_t cfg;
  logic         start;
  logic         abort;
  logic         busy;
  logic         done;
  logic [8:0]   dropped;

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

  logic         sym_tvalid;
  logic         sym_tready;
  logic [31:0]  sym_tdata;
  logic [9:0]   sym_tuser;
  logic         sym_tlast;

  // another task's operations, merged with an OR as the sequencer does
  for (genvar l = 0; l < LANES; l++) begin : lanes
    assign merged[l] = ops[l] | foreign[l];

    lane u_lane (
      .clk    (clk),
      .rst_n  (rst_n),
      .op     (merged[l]),
      .taps   ('0),
      .result (results[l])
    );
  end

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

  task_solve #(
    .LANES (LANES)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .abort       (abort),
    .field       (1'b1),
    .flag        (1'b1),
    .cfg         (cfg),
    .busy        (busy),
    .done        (done),
    .dropped     (dropped),
    .lane_op     (ops),
    .lane_result (results),
    .chol_req    (chol_req),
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

  sym_tx u_tx (
    .clk         (clk),
    .rst_n       (rst_n),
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
  // Expected values
  // ===========================================================================

  int          users;
  int          y_address [$];
  logic [31:0] y_word    [$];
  logic [9:0]  sym_user  [$];
  logic [31:0] sym_word  [$];
  logic        sym_last  [$];
  string       case_dir;
  int          ready_percent;
  int          hold_from;
  int          abort_at;

  task automatic read_case();
    int    fd;
    string area;
    int    address;
    logic [31:0] word;
    fd = $fopen({case_dir, "/config.txt"}, "r");
    if (fd == 0) begin
      $display("BENCH FAIL cannot open %s/config.txt", case_dir);
      $finish;
    end
    void'($fscanf(fd, "%d", users));
    $fclose(fd);
    fd = $fopen({case_dir, "/solve.txt"}, "r");
    while ($fscanf(fd, "%s %d %h", area, address, word) == 3) begin
      if (area == "chol") begin
        y_address.push_back(address);
        y_word.push_back(word);
      end else begin
        sym_user.push_back({2'b11, address[7:0]});
        sym_word.push_back(word);
        sym_last.push_back(area == "sym1");
      end
    end
    $fclose(fd);
    $readmemh({case_dir, "/solve_in.hex"}, u_chol.u_sram.mem);
  endtask

  // ===========================================================================
  // Consumer and stream checks
  // ===========================================================================

  int          beats;
  logic [31:0] got_word [$];
  logic [9:0]  got_user [$];
  logic        got_last [$];
  logic        hold_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_tready <= 1'b0;
    end else if (hold_low) begin
      sym_tready <= 1'b0;
    end else begin
      sym_tready <= ($urandom_range(99) < ready_percent);
    end
  end

  always @(posedge clk) begin
    if (rst_n && sym_tvalid && sym_tready) begin
      got_word.push_back(sym_tdata);
      got_user.push_back(sym_tuser);
      got_last.push_back(sym_tlast);
    end
  end

  // ===========================================================================
  // Run
  // ===========================================================================

  int cycles;
  int dropped_seen;
  int done_seen;

  task automatic send_foreign();
    for (int t = 0; t < 256; t += 7) begin
      for (int l = 0; l < LANES; l++) begin
        foreign[l]       <= '0;
        foreign[l].valid <= 1'b1;
        foreign[l].first <= 1'b1;
        foreign[l].last  <= 1'b1;
        foreign[l].acc   <= t[0];
        foreign[l].a_re  <= 16'h7FFF;
        foreign[l].b_re  <= 16'h7FFF;
        foreign[l].tag   <= 8'(t);
      end
      @(posedge clk);
    end
    for (int l = 0; l < LANES; l++) begin
      foreign[l] <= '0;
    end
  endtask

  int idle_requests = 0;

  always @(posedge clk) begin
    if (rst_n && !busy && chol_req.en) begin
      idle_requests++;
    end
  end

  initial begin
    for (int l = 0; l < LANES; l++) begin
      foreign[l] = '0;
    end
    start    = 1'b0;
    abort    = 1'b0;
    cfg      = '0;
    hold_low = 1'b0;
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("BENCH FAIL no +case");
      $finish;
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 100;
    end
    if (!$value$plusargs("hold=%d", hold_from)) begin
      hold_from = -1;
    end
    if (!$value$plusargs("abort=%d", abort_at)) begin
      abort_at = -1;
    end
    read_case();
    cfg.users = 4'(users);

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start  <= 1'b0;
    cycles = 1;
    done_seen = 0;
    dropped_seen = 0;

    while (!done && cycles < 60000) begin
      hold_low = (hold_from >= 0 && cycles >= hold_from);
      abort    <= (cycles == abort_at);
      @(posedge clk);
      cycles++;
    end
    abort        <= 1'b0;
    done_seen    = done;
    dropped_seen = dropped;
    hold_low     = 1'b0;
    repeat (300) @(posedge clk);
    $display("FIGURE solve_cycles %0d", cycles);
    $display("FIGURE cycles_per_unknown %0.2f", real'(cycles) / real'(2 * 22 * users));

    // checks
    check_begin("results of other tasks ignored");
    send_foreign();
    repeat (100) @(posedge clk);
    check_equal("requests while idle", 64'(idle_requests), 64'd0);
    check_equal("busy", 64'(busy), 64'd0);
    check_end();

    check_begin("idle outputs all zero");
    repeat (4) begin
      for (int l = 0; l < LANES; l++) begin
        check_equal($sformatf("lane %0d op", l), 64'(|ops[l]), 64'd0);
      end
      check_equal("chol_req", 64'(|chol_req), 64'd0);
      check_equal("busy", 64'(busy), 64'd0);
      @(posedge clk);
    end
    check_end();

    check_begin("done reported");
    check_equal("done", 64'(done_seen), 64'd1);
    check_end();

    if (abort_at >= 0) begin
      check_begin("dropped symbols");
      check_equal("dropped plus sent", 64'(dropped_seen + got_word.size()), 64'(22 * users));
      if (hold_from == 0) begin
        check_equal("all but the presented beat", 64'(dropped_seen), 64'(22 * users - 1));
      end
      check_end();
    end else begin
      check_begin("dropped symbols");
      check_equal("dropped", 64'(dropped_seen), 64'd0);
      check_end();
      check_begin("y in place of Z");
      foreach (y_address[i]) begin
        check_equal($sformatf("word %0d", y_address[i]), 64'(u_chol.u_sram.mem[y_address[i]]), 64'(y_word[i]));
      end
      check_end();
      check_begin("symbol count");
      check_equal("beats", 64'(got_word.size()), 64'(sym_word.size()));
      check_end();
    end

    check_begin("symbol data");
    foreach (got_word[i]) begin
      check_equal($sformatf("beat %0d", i), 64'(got_word[i]), 64'(sym_word[i]));
    end
    check_end();

    check_begin("symbol tuser");
    foreach (got_user[i]) begin
      check_equal($sformatf("beat %0d", i), 64'(got_user[i]), 64'(sym_user[i]));
    end
    check_end();

    check_begin("symbol tlast");
    foreach (got_last[i]) begin
      check_equal($sformatf("beat %0d", i), 64'(got_last[i]), 64'(sym_last[i]));
    end
    check_end();

    finish_bench();
  end

endmodule
