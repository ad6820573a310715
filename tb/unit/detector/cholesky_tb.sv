// -----------------------------------------------------------------------------
// cholesky_tb.sv          Unit bench of task_cholesky
// -----------------------------------------------------------------------------

// Plusargs: +case=DIR (from make_cases.py), +busy=PERCENT of cycles in which
// the spare port holds its requester off.
module cholesky_tb;
  import bfjd_pkg::*;

  parameter int LANES = 4;
  localparam int PIVOT_MAX = 8;
  localparam int PIVOT_BASE = 7;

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
  mem_req_t     spare_req;
  logic         spare_ready;
  logic [31:0]  spare_rdata;
  logic         spare_rvalid;
  slot_config_t cfg;
  logic         start;
  logic         busy;
  logic         done;
  int           busy_percent;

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

  spare_model u_spare (
    .clk          (clk),
    .rst_n        (rst_n),
    .busy_percent (busy_percent),
    .req          (spare_req),
    .ready        (spare_ready),
    .rdata        (spare_rdata),
    .rvalid       (spare_rvalid)
  );

  task_cholesky #(
    .LANES (LANES)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .cfg          (cfg),
    .busy         (busy),
    .done         (done),
    .lane_op      (ops),
    .lane_result  (results),
    .chol_req     (chol_req),
    .chol_rdata   (chol_rdata),
    .spare_req    (spare_req),
    .spare_ready  (spare_ready),
    .spare_rdata  (spare_rdata),
    .spare_rvalid (spare_rvalid)
  );

  // ===========================================================================
  // Pivot path: lane result holding d_j to the first multiply by r_j
  // ===========================================================================

  int cycle = 0;
  int pivot_seen_at [8];
  int pivot_paths   [$];
  int users;

  always @(posedge clk) begin
    cycle++;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        if (results[l].valid && !results[l].acc && results[l].tag[7:6] == 2'd1) begin
          pivot_seen_at[results[l].tag[2:0]] = cycle;
        end
      end
      for (int l = 0; l < LANES; l++) begin
        if (ops[l].valid && ops[l].acc && ops[l].tag[7:6] == 2'd2 && pivot_seen_at[ops[l].tag[2:0]] >= 0
            && int'(ops[l].tag[2:0]) < users - 1) begin
          automatic int path = cycle - pivot_seen_at[ops[l].tag[2:0]];
          pivot_paths.push_back(path);
          pivot_seen_at[ops[l].tag[2:0]] = -1;
          assert (path <= PIVOT_MAX)
            else $error("pivot path of column %0d took %0d cycles", ops[l].tag[2:0], path);
        end
      end
    end
  end

  // ===========================================================================
  // Run
  // ===========================================================================

  string       case_dir;
  string       area      [$];
  int          address   [$];
  logic [31:0] word      [$];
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
    $fclose(fd);
    fd = $fopen({case_dir, "/chol.txt"}, "r");
    while ($fscanf(fd, "%s %d %h", a, n, w) == 3) begin
      area.push_back(a);
      address.push_back(n);
      word.push_back(w);
    end
    $fclose(fd);
    $readmemh({case_dir, "/chol_in.hex"}, u_chol.u_sram.mem);
    $readmemh({case_dir, "/spare_in.hex"}, u_spare.words);
  endtask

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
    int shortest;
    int longest;
    for (int l = 0; l < LANES; l++) begin
      foreign[l] = '0;
    end
    start = 1'b0;
    cfg   = '0;
    for (int j = 0; j < 8; j++) begin
      pivot_seen_at[j] = -1;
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

    shortest = 1000;
    longest  = 0;
    foreach (pivot_paths[i]) begin
      shortest = (pivot_paths[i] < shortest) ? pivot_paths[i] : shortest;
      longest  = (pivot_paths[i] > longest) ? pivot_paths[i] : longest;
    end
    $display("FIGURE cholesky_cycles %0d", cycles);
    $display("FIGURE pivot_path_cycles %0d to %0d over %0d columns", shortest, longest, pivot_paths.size());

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
      check_equal("spare_req", 64'(|spare_req), 64'd0);
      @(posedge clk);
    end
    check_end();

    check_begin("done reported");
    check_equal("done", 64'(done_seen), 64'd1);
    check_end();

    check_begin("D0, B1, D1, B2, D2 words");
    foreach (area[i]) begin
      if (area[i] == "chol") begin
        check_equal($sformatf("word %0d", address[i]), 64'(u_chol.u_sram.mem[address[i]]), 64'(word[i]));
      end
    end
    check_end();

    check_begin("DL in the spare words");
    foreach (area[i]) begin
      if (area[i] == "spare") begin
        check_equal($sformatf("spare %0d", address[i]), 64'(u_spare.words[address[i]]), 64'(word[i]));
      end
    end
    check_end();

    // every diagonal column with rows below its pivot: three of them a block
    check_begin("pivot path cycles");
    check_equal("columns measured", 64'(pivot_paths.size()), 64'(4 * (users - 1)));
    foreach (pivot_paths[i]) begin
      check_equal($sformatf("column %0d", i), 64'(pivot_paths[i]), 64'(PIVOT_BASE));
    end
    check_end();

    finish_bench();
  end

endmodule
