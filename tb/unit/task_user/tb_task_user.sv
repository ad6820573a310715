// -----------------------------------------------------------------------------
// tb_task_user.sv         Unit bench of task_user, chest_rx and wgt_tx
// -----------------------------------------------------------------------------

module tb_task_user #(
  parameter int LANES = 4
);
  import bfjd_pkg::*;

  localparam int TIMEOUT = 40000;

  // task_user states, for the cycle figures
  localparam int S_IDLE     = 0;
  localparam int S_LOAD     = 1;
  localparam int S_COV_WAIT = 2;
  localparam int S_COV      = 3;
  localparam int S_EFF      = 6;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // ===========================================================================
  // Case
  // ===========================================================================

  string       dir;
  logic [63:0] cfg_word    [16];
  logic [63:0] beat_word   [4096];
  logic [63:0] wgt_init    [256];
  logic [63:0] cov_init    [512];
  logic [63:0] exp_est     [1024];
  logic [63:0] exp_r16     [512];
  logic [63:0] exp_g       [512];
  logic [63:0] exp_wnew    [64];
  logic [63:0] exp_wgt     [256];
  logic [63:0] exp_cov     [512];
  logic [63:0] exp_packets [64];

  int   users;
  int   beats;
  int   abort_cycle;
  logic held;
  logic [7:0] sel;
  logic parity;

  // ===========================================================================
  // Design
  // ===========================================================================

  slot_config_t cfg;
  logic         start;
  logic         abort;
  logic         busy;
  logic         done;
  logic [7:0]   updated;
  lane_op_t     lane_op [LANES];
  lane_result_t lane_result [LANES];
  mem_req_t     cov_req;
  mem_req_t     wgt_req;
  logic [31:0]  cov_rdata;
  logic [31:0]  wgt_rdata;

  logic         chest_tvalid;
  logic         chest_tready;
  logic [23:0]  chest_tdata;
  logic [10:0]  chest_tuser;
  logic         chest_tlast;
  logic         discard;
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
  logic         dropped;
  logic         wgt_tvalid;
  logic         wgt_tready;
  logic [19:0]  wgt_tdata;
  logic [5:0]   wgt_tuser;
  logic         wgt_tlast;

  chest_rx u_chest (
    .clk          (clk),
    .rst_n        (rst_n),
    .chest_tvalid (chest_tvalid),
    .chest_tready (chest_tready),
    .chest_tdata  (chest_tdata),
    .chest_tuser  (chest_tuser),
    .chest_tlast  (chest_tlast),
    .discard      (discard),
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
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .abort        (abort),
    .busy         (busy),
    .done         (done),
    .cfg          (cfg),
    .sel          (sel),
    .slot_parity  (parity),
    .updated      (updated),
    .lane_op      (lane_op),
    .lane_result  (lane_result),
    .cov_req      (cov_req),
    .cov_rdata    (cov_rdata),
    .wgt_req      (wgt_req),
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
    .clk          (clk),
    .rst_n        (rst_n),
    .push         (push),
    .push_user    (push_user),
    .push_antenna (push_antenna),
    .push_data    (push_data),
    .dropped      (dropped),
    .wgt_tvalid   (wgt_tvalid),
    .wgt_tready   (wgt_tready),
    .wgt_tdata    (wgt_tdata),
    .wgt_tuser    (wgt_tuser),
    .wgt_tlast    (wgt_tlast)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    lane u_lane (
      .clk    (clk),
      .rst_n  (rst_n),
      .op     (lane_op[l]),
      .taps   ('0),
      .result (lane_result[l])
    );
  end

  mem_model #(.WORDS(256)) u_wgt_mem (
    .clk   (clk),
    .en    (wgt_req.en),
    .we    (wgt_req.we),
    .wmask (wgt_req.wmask),
    .addr  (wgt_req.addr),
    .wdata (wgt_req.wdata),
    .rdata (wgt_rdata)
  );

  mem_model #(.WORDS(512)) u_cov_mem (
    .clk   (clk),
    .en    (cov_req.en),
    .we    (cov_req.we),
    .wmask (cov_req.wmask),
    .addr  (cov_req.addr),
    .wdata (cov_req.wdata),
    .rdata (cov_rdata)
  );

  // ===========================================================================
  // Failure reporting
  // ===========================================================================

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string check, string message);
    errors++;
    $display("FAIL %s cycle %0d: %s", check, cycle, message);
  endfunction

  // +bad=CHECK turns the expected value of that structural check around
  string bad = "";

  function automatic logic wrong(string check);
    return bad == check;
  endfunction

  // ===========================================================================
  // Write checks
  // ===========================================================================

  // an iteration result landing in a lane's result slot
  logic [LANES-1:0] iter_lands;

  for (genvar x = 0; x < LANES; x++) begin : g_lands
    assign iter_lands[x] = dut.u_results.g_hold[x].take_iter;
  end

  int   cov_writes [512];
  int   wgt_writes [128];
  int   est_writes [8];
  longint abort_at = -1;

  always @(posedge clk) begin
    if (rst_n && cov_req.en && cov_req.we) begin
      int address;
      address = int'(cov_req.addr);
      if (address >= 64 * users) begin
        fail("channel", $sformatf("u_cov write to %0d of a user not served", address));
      end else if (cov_writes[address] == 0) begin
        if (cov_req.wdata != exp_r16[address][31:0]) begin
          fail("r16", $sformatf("u_cov %0d R16 %08x, expected %08x", address,
                                cov_req.wdata, exp_r16[address][31:0]));
        end
      end else if (cov_writes[address] == 1) begin
        if (cov_req.wdata != exp_g[address][31:0]) begin
          fail("channel", $sformatf("u_cov %0d channels %08x, expected %08x", address,
                                    cov_req.wdata, exp_g[address][31:0]));
        end
      end else begin
        fail("channel", $sformatf("u_cov %0d written a third time", address));
      end
      cov_writes[address]++;
    end

    // R16 is read back after it was written and before the channels replace it
    if (rst_n && cov_req.en && !cov_req.we) begin
      if ((cov_writes[int'(cov_req.addr)] != 1) != wrong("readback")) begin
        fail("readback", $sformatf("u_cov %0d read after %0d writes", int'(cov_req.addr),
                                   cov_writes[int'(cov_req.addr)]));
      end
    end

    if (rst_n && wgt_req.en && wgt_req.we) begin
      int address;
      int user;
      address = int'(wgt_req.addr);
      if (address >= 128) begin
        user = int'(dut.user_load);
        est_writes[user]++;
        if (wgt_req.wdata != exp_est[128 * user + address - 128][31:0]) begin
          fail("estimate", $sformatf("u_wgt %0d estimate of user %0d %08x, expected %08x",
                                     address, user, wgt_req.wdata,
                                     exp_est[128 * user + address - 128][31:0]));
        end
      end else begin
        user = (address % 64) / 8;
        if (address / 64 != int'(!sel[user]) || user >= users) begin
          fail("weight", $sformatf("u_wgt %0d is not a next weight word", address));
        end else if (wgt_req.wdata != exp_wnew[address % 64][31:0]) begin
          fail("weight", $sformatf("u_wgt %0d weight %08x, expected %08x", address,
                                   wgt_req.wdata, exp_wnew[address % 64][31:0]));
        end
        wgt_writes[address]++;
      end
    end

    // no user is loaded after the deadline
    if (abort_at >= 0 && cycle > abort_at + 1 && est_start != wrong("abort")) begin
      fail("abort", "a user loaded after the abort");
    end

    // an idle task drives zeros
    if (rst_n && !busy) begin
      for (int l = 0; l < LANES; l++) begin
        if (lane_op[l] != (wrong("idle") ? '1 : '0)) begin
          fail("idle", $sformatf("lane %0d operation while idle", l));
        end
      end
      if (cov_req != '0 || wgt_req != '0) begin
        fail("idle", "memory request while idle");
      end
    end

    // the reads that fill the banks never meet a result write
    if (dut.read_req.en && (dut.result_req.en || wrong("port"))) begin
      fail("port", "u_cov read and write in one cycle");
    end

    // a result slot is never overwritten before the writer took it
    for (int l = 0; l < LANES; l++) begin
      if ((dut.u_results.is_write[l] || iter_lands[l])
          && (dut.u_results.pending[l] || wrong("slot"))
          && !(dut.u_results.pick_valid && int'(dut.u_results.pick) == l && dut.u_results.pick_done)) begin
        fail("slot", $sformatf("result of lane %0d lost", l));
      end
    end
  end

  // ===========================================================================
  // Weight packets
  // ===========================================================================

  int packets_seen = 0;
  int drops_seen = 0;
  logic released = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      wgt_tready <= held ? released : ($urandom_range(0, 9) != 0);
      if (dropped) begin
        drops_seen++;
      end
      if (wgt_tvalid && wgt_tready) begin
        logic [63:0] beat;
        beat = {37'd0, wgt_tlast, wgt_tuser, wgt_tdata};
        if (packets_seen >= int'(cfg_word[12])) begin
          fail("packet", $sformatf("unexpected weight beat %07x", beat[26:0]));
        end else if (beat != exp_packets[packets_seen]) begin
          fail("packet", $sformatf("weight beat %0d %07x, expected %07x", packets_seen,
                                   beat[26:0], exp_packets[packets_seen][26:0]));
        end
        packets_seen++;
      end
    end else begin
      wgt_tready <= 1'b0;
    end
  end

  // ===========================================================================
  // Estimate source
  // ===========================================================================

  initial begin
    chest_tvalid = 1'b0;
    chest_tdata  = '0;
    chest_tuser  = '0;
    chest_tlast  = 1'b0;
    wait (rst_n);
    for (int i = 0; i < beats; i++) begin
      repeat (int'(beat_word[i][51:36])) @(posedge clk);
      chest_tvalid <= 1'b1;
      chest_tdata  <= beat_word[i][23:0];
      chest_tuser  <= beat_word[i][34:24];
      chest_tlast  <= beat_word[i][35];
      @(posedge clk);
      while (!chest_tready) @(posedge clk);
      chest_tvalid <= 1'b0;
    end
  end

  // ===========================================================================
  // Cycle figures
  // ===========================================================================

  longint compute_cycles = 0;
  longint busy_cycles = 0;
  longint user_begin [8];
  longint user_cycles [8];
  int     work_user = 0;
  int     served = 0;
  int     last_state = S_IDLE;

  always @(posedge clk) begin
    int state;
    state = int'(dut.state);
    if (busy) begin
      busy_cycles++;
      if (state != S_LOAD && state != S_COV_WAIT) begin
        compute_cycles++;
      end
    end
    if (state == S_COV && last_state != S_COV) begin
      work_user = int'(dut.user_load);
      served++;
      user_begin[work_user] = cycle;
    end
    if (last_state == S_EFF && state != S_EFF) begin
      user_cycles[work_user] = cycle - user_begin[work_user];
    end
    if (state != last_state && $test$plusargs("trace")) begin
      $display("TRACE cycle %0d state %0d", cycle, state);
    end
    last_state = state;
  end

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    longint started;
    if (!$value$plusargs("case=%s", dir)) begin
      $fatal(1, "no +case=DIR given");
    end
    $readmemh({dir, "/cfg.hex"}, cfg_word);
    $readmemh({dir, "/beats.hex"}, beat_word);
    $readmemh({dir, "/wgt_init.hex"}, wgt_init);
    $readmemh({dir, "/cov_init.hex"}, cov_init);
    $readmemh({dir, "/exp_est.hex"}, exp_est);
    $readmemh({dir, "/exp_r16.hex"}, exp_r16);
    $readmemh({dir, "/exp_g.hex"}, exp_g);
    $readmemh({dir, "/exp_wnew.hex"}, exp_wnew);
    $readmemh({dir, "/exp_wgt.hex"}, exp_wgt);
    $readmemh({dir, "/exp_cov.hex"}, exp_cov);
    $readmemh({dir, "/exp_packets.hex"}, exp_packets);
    if (cfg_word[0] != 64'h7A5C) begin
      $fatal(1, "case %s could not be read", dir);
    end

    users       = int'(cfg_word[1]);
    beats       = int'(cfg_word[9]);
    abort_cycle = int'(cfg_word[7]);
    held        = cfg_word[8][0];
    sel         = cfg_word[5][7:0];
    parity      = cfg_word[6][0];
    cfg         = '0;
    cfg.users         = cfg_word[1][3:0];
    cfg.iterations    = cfg_word[2][3:0];
    cfg.beam_shift    = cfg_word[3][31:0];
    cfg.channel_shift = cfg_word[4][4:0];
    if (users > 8) begin
      users = 8;
    end

    for (int i = 0; i < 256; i++) begin
      u_wgt_mem.mem[i] = wgt_init[i][31:0];
    end
    for (int i = 0; i < 512; i++) begin
      u_cov_mem.mem[i] = cov_init[i][31:0];
    end

    start   = 1'b0;
    abort   = 1'b0;
    discard = 1'b0;
    void'($value$plusargs("bad=%s", bad));
    repeat (4) @(posedge clk);
    if (chest_tready != wrong("ready")) begin
      fail("ready", "chest_tready high in reset");
    end
    rst_n <= 1'b1;
    repeat (8) @(posedge clk);
    if (chest_tready) begin
      fail("ready", "chest_tready high before loading");
    end

    start <= 1'b1;
    @(posedge clk);
    start   <= 1'b0;
    started = cycle;
    while (!done) begin
      @(posedge clk);
      // held until done, like the deadline of the slot
      if (abort_cycle != 0 && cycle - started == longint'(abort_cycle)) begin
        abort    <= 1'b1;
        abort_at = cycle;
        $display("INFO abort in state %0d, loading user %0d", int'(dut.state), int'(dut.user_load));
      end
      if (cycle - started > (wrong("timeout") ? 100 : TIMEOUT)) begin
        fail("timeout", "no done");
        break;
      end
    end
    abort <= 1'b0;
    @(posedge clk);
    if (chest_tready) begin
      fail("ready", "chest_tready high after the task");
    end

    // let the last writes land and the weight packets leave
    released <= 1'b1;
    repeat (200) @(posedge clk);

    // Without an abort every user is served. With one, the users whose
    // estimates were complete are served in full and the others untouched.
    if (abort_at < 0 && served != users) begin
      fail("updated", $sformatf("%0d users served, expected %0d", served, users));
    end
    if (abort_at < 0) begin
      if (updated != cfg_word[10][7:0]) begin
        fail("updated", $sformatf("updated %02x, expected %02x", updated, cfg_word[10][7:0]));
      end
    end else if (updated != 8'((1 << served) - 1)) begin
      fail("updated", $sformatf("updated %02x with %0d users served", updated, served));
    end
    for (int i = 0; i < 256; i++) begin
      logic [31:0] expected;
      expected = exp_wgt[i][31:0];
      if (i < 128 && (i % 64) / 8 >= served) begin
        expected = wgt_init[i][31:0];
      end
      if ((i < 128 || abort_at < 0) && u_wgt_mem.mem[i] != expected) begin
        fail("wgt_image", $sformatf("u_wgt %0d %08x, expected %08x", i, u_wgt_mem.mem[i], expected));
      end
    end
    for (int i = 0; i < 512; i++) begin
      logic [31:0] expected;
      expected = (i / 64 < served) ? exp_cov[i][31:0] : cov_init[i][31:0];
      if (u_cov_mem.mem[i] != expected) begin
        fail("cov_image", $sformatf("u_cov %0d %08x, expected %08x", i, u_cov_mem.mem[i], expected));
      end
    end
    for (int i = 0; i < 64 * served; i++) begin
      if (cov_writes[i] != 2) begin
        fail("channel", $sformatf("u_cov %0d written %0d times", i, cov_writes[i]));
      end
    end
    for (int i = 0; i < 128; i++) begin
      if (wgt_writes[i] != int'((i % 64) / 8 < served && i / 64 == int'(!sel[(i % 64) / 8]))) begin
        fail("weight", $sformatf("u_wgt %0d written %0d times", i, wgt_writes[i]));
      end
    end
    for (int k = 0; k < served; k++) begin
      if (est_writes[k] != 128) begin
        fail("estimate", $sformatf("user %0d got %0d estimates", k, est_writes[k]));
      end
    end
    if (packets_seen != (held ? int'(cfg_word[12]) : 8 * served)) begin
      fail("packet", $sformatf("%0d weight beats with %0d users served", packets_seen, served));
    end
    if (drops_seen != int'(cfg_word[11])) begin
      fail("dropped", $sformatf("%0d vectors dropped, expected %0d", drops_seen, cfg_word[11]));
    end

    $display("INFO %0d users served, updated %02x, %0d weight beats, %0d vectors dropped",
             served, updated, packets_seen, drops_seen);
    $display("FIGURE busy_cycles %0d", busy_cycles);
    $display("FIGURE compute_cycles %0d", compute_cycles);
    for (int k = 0; k < users; k++) begin
      $display("FIGURE user_cycles_%0d %0d", k, user_cycles[k]);
    end
    if (errors != 0) begin
      $fatal(1, "%0d checks failed", errors);
    end
    $display("PASS %s", dir);
    $finish;
  end

endmodule
