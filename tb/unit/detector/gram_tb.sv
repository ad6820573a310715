// -----------------------------------------------------------------------------
// gram_tb.sv              Unit bench of task_gram
// -----------------------------------------------------------------------------

// Plusargs: +case=DIR (from make_cases.py), +busy=PERCENT of cycles in which
// the spare port holds its requester off.
module gram_tb;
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
  tap_load_t    taps    [LANES];
  mem_req_t     cov_req;
  logic [31:0]  cov_rdata;
  mem_req_t     chol_req;
  logic [31:0]  chol_rdata;
  mem_req_t     spare_req;
  logic         spare_ready;
  logic [31:0]  spare_rdata;
  logic         spare_rvalid;
  slot_config_t cfg;
  logic         start;
  logic         busy;
  logic         done;
  logic [3:0]   exponent;
  int           busy_percent;

  // another task's operations, merged with an OR as the sequencer does
  for (genvar l = 0; l < LANES; l++) begin : lanes
    assign merged[l] = ops[l] | foreign[l];

    lane u_lane (
      .clk    (clk),
      .rst_n  (rst_n),
      .op     (merged[l]),
      .taps   (taps[l]),
      .result (results[l])
    );
  end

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

  spare_model u_spare (
    .clk          (clk),
    .rst_n        (rst_n),
    .busy_percent (busy_percent),
    .req          (spare_req),
    .ready        (spare_ready),
    .rdata        (spare_rdata),
    .rvalid       (spare_rvalid)
  );

  task_gram #(
    .LANES (LANES)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .cfg          (cfg),
    .busy         (busy),
    .done         (done),
    .exponent     (exponent),
    .lane_op      (ops),
    .lane_result  (results),
    .lane_taps    (taps),
    .cov_req      (cov_req),
    .cov_rdata    (cov_rdata),
    .chol_req     (chol_req),
    .chol_rdata   (chol_rdata),
    .spare_req    (spare_req),
    .spare_ready  (spare_ready),
    .spare_rdata  (spare_rdata),
    .spare_rvalid (spare_rvalid)
  );

  // ===========================================================================
  // Run
  // ===========================================================================

  string       case_dir;
  int          users;
  int          expected_exponent;
  string       area    [$];
  int          address [$];
  logic [31:0] word    [$];
  int          cycles;
  int          done_seen;

  task automatic read_case();
    int    fd;
    string a;
    int    n;
    logic [31:0] w;
    fd = $fopen({case_dir, "/config.txt"}, "r");
    if (fd == 0) begin
      $display("BENCH FAIL cannot open %s/config.txt", case_dir);
      $finish;
    end
    void'($fscanf(fd, "%d", users));
    for (int k = 0; k < 8; k++) begin
      void'($fscanf(fd, "%h", w));
      cfg.codes[32*k +: 32] = w;
    end
    $fclose(fd);
    fd = $fopen({case_dir, "/gram.txt"}, "r");
    void'($fscanf(fd, "%d", expected_exponent));
    while ($fscanf(fd, "%s %d %h", a, n, w) == 3) begin
      area.push_back(a);
      address.push_back(n);
      word.push_back(w);
    end
    $fclose(fd);
    $readmemh({case_dir, "/cov.hex"}, u_cov.u_sram.mem);
    for (int i = 0; i < 512; i++) begin
      u_chol.u_sram.mem[i] = $urandom;
    end
    for (int i = 0; i < 128; i++) begin
      u_spare.words[i] = $urandom;
    end
  endtask

  // results of every tag on every lane and accumulator while the task is idle
  task automatic send_foreign();
    for (int t = 0; t < 16; t++) begin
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

  int          writes_seen = 0;

  always @(posedge clk) begin
    if (rst_n && !busy && (chol_req.en || spare_req.en || cov_req.en)) begin
      writes_seen++;
    end
  end

  initial begin
    start = 1'b0;
    cfg   = '0;
    for (int l = 0; l < LANES; l++) begin
      foreign[l] = '0;
    end
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("BENCH FAIL no +case");
      $finish;
    end
    if (!$value$plusargs("busy=%d", busy_percent)) begin
      busy_percent = 0;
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
    while (!done && cycles < 40000) begin
      @(posedge clk);
      cycles++;
    end
    done_seen = done;
    repeat (20) @(posedge clk);
    $display("FIGURE gram_cycles %0d", cycles);

    check_begin("results of other tasks ignored");
    send_foreign();
    repeat (100) @(posedge clk);
    check_equal("E held", 64'(exponent), 64'(expected_exponent));
    check_equal("requests while idle", 64'(writes_seen), 64'd0);
    check_equal("busy", 64'(busy), 64'd0);
    check_end();

    check_begin("idle outputs all zero");
    repeat (4) begin
      for (int l = 0; l < LANES; l++) begin
        check_equal($sformatf("lane %0d op", l), 64'(|ops[l]), 64'd0);
        check_equal($sformatf("lane %0d taps", l), 64'(|taps[l]), 64'd0);
      end
      check_equal("cov_req", 64'(|cov_req), 64'd0);
      check_equal("chol_req", 64'(|chol_req), 64'd0);
      check_equal("spare_req", 64'(|spare_req), 64'd0);
      @(posedge clk);
    end
    check_end();

    check_begin("done reported");
    check_equal("done", 64'(done_seen), 64'd1);
    check_end();

    check_begin("block exponent E");
    check_equal("E", 64'(exponent), 64'(expected_exponent));
    check_end();

    check_begin("T0 and T1 words");
    foreach (area[i]) begin
      if (area[i] == "chol") begin
        check_equal($sformatf("word %0d", address[i]), 64'(u_chol.u_sram.mem[address[i]]), 64'(word[i]));
      end
    end
    check_end();

    check_begin("T0L in the spare words");
    foreach (area[i]) begin
      if (area[i] == "spare") begin
        check_equal($sformatf("spare %0d", address[i]), 64'(u_spare.words[address[i]]), 64'(word[i]));
      end
    end
    check_end();

    finish_bench();
  end

endmodule
