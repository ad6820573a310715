// -----------------------------------------------------------------------------
// tb_wgt_tx.sv            Unit bench of the weight vector transmitter
// -----------------------------------------------------------------------------

module tb_wgt_tx;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  logic        push;
  logic [2:0]  push_user;
  logic [2:0]  push_antenna;
  logic [19:0] push_data;
  logic        dropped;
  logic        wgt_tvalid;
  logic        wgt_tready;
  logic [19:0] wgt_tdata;
  logic [5:0]  wgt_tuser;
  logic        wgt_tlast;

  wgt_tx dut (.*);

  // ===========================================================================
  // Failure reporting
  // ===========================================================================

  int     errors = 0;
  longint cycle = 0;
  string  bad = "";

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string check, string message);
    errors++;
    $display("FAIL %s cycle %0d: %s", check, cycle, message);
  endfunction

  // +bad=CHECK turns one expected value of that check around
  function automatic logic wrong(string check);
    return bad == check;
  endfunction

  // ===========================================================================
  // Sink and expected beats
  // ===========================================================================

  typedef logic [26:0] beat_t;

  beat_t  expected [$];
  int     drops = 0;
  int     ready_percent = 100;
  int     beats = 0;
  logic   held_valid = 1'b0;
  beat_t  held;

  always @(posedge clk) begin
    if (!rst_n) begin
      wgt_tready <= 1'b0;
      held_valid <= 1'b0;
      if (wgt_tvalid) begin
        fail("beat", "wgt_tvalid high in reset");
      end
    end else begin
      wgt_tready <= $urandom_range(0, 99) < ready_percent;
      if (dropped) begin
        drops++;
      end

      // a beat on offer stays unchanged until it is taken
      if (held_valid && (!wgt_tvalid || {wgt_tlast, wgt_tuser, wgt_tdata} != held)) begin
        fail("hold", "beat withdrawn or changed before it was taken");
      end
      held_valid <= wgt_tvalid && !wgt_tready;
      held       <= {wgt_tlast, wgt_tuser, wgt_tdata} ^ 27'(wrong("hold"));

      if (wgt_tvalid && wgt_tready) begin
        beat_t got;
        beat_t want;
        got = {wgt_tlast, wgt_tuser, wgt_tdata};
        if (expected.size() == 0) begin
          fail("beat", $sformatf("unexpected beat %07x", got));
        end else begin
          want = expected.pop_front();
          if (wrong("beat") && beats == 5) begin
            want[0] = !want[0];
          end
          if (got != want) begin
            fail("beat", $sformatf("beat %07x, expected %07x", got, want));
          end
        end
        beats++;
      end
    end
  end

  // ===========================================================================
  // Vectors
  // ===========================================================================

  // antennas 0 to count-1 of one user, with random idle cycles between them
  task automatic send(logic [2:0] user, int count, logic expect_sent);
    logic [19:0] data [8];
    for (int a = 0; a < count; a++) begin
      data[a] = 20'($urandom);
      push         <= 1'b1;
      push_user    <= user;
      push_antenna <= 3'(a);
      push_data    <= data[a];
      @(posedge clk);
      push <= 1'b0;
      repeat ($urandom_range(0, 1)) @(posedge clk);
    end
    if (expect_sent) begin
      for (int a = 0; a < 8; a++) begin
        expected.push_back({a == 7, user, 3'(a), data[a]});
      end
    end
  endtask

  task automatic settle(int cycles);
    repeat (cycles) @(posedge clk);
    if (expected.size() != 0) begin
      fail("beat", $sformatf("%0d beats not sent", expected.size()));
      expected.delete();
    end
  endtask

  task automatic expect_drops(int count);
    int want;
    want = count + int'(wrong("dropped"));
    if (drops != want) begin
      fail("dropped", $sformatf("%0d vectors dropped, expected %0d", drops, want));
    end
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    void'($value$plusargs("bad=%s", bad));
    push         = 1'b0;
    push_user    = '0;
    push_antenna = '0;
    push_data    = '0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // one vector, sink always ready and then with random stalls
    send(3'd2, 8, 1'b1);
    settle(40);
    ready_percent = 40;
    for (int u = 0; u < 4; u++) begin
      send(3'(u), 8, 1'b1);
      settle(200);
    end
    expect_drops(0);

    // a vector while the last is unsent is dropped whole
    ready_percent = 0;
    send(3'd5, 8, 1'b1);
    send(3'd6, 8, 1'b0);
    send(3'd7, 8, 1'b0);
    repeat (20) @(posedge clk);
    ready_percent = 60;
    settle(200);
    expect_drops(2);

    // a vector dropped while the packet is half sent; the packet is not cut
    ready_percent = 20;
    send(3'd1, 8, 1'b1);
    repeat (12) @(posedge clk);
    send(3'd3, 8, 1'b0);
    settle(300);
    expect_drops(3);

    // a vector cut short is never sent, and the next one is taken
    ready_percent = 100;
    send(3'd4, 5, 1'b0);
    send(3'd0, 8, 1'b1);
    settle(40);
    expect_drops(3);

    // reset with a packet on offer: the packet is gone, the port is quiet,
    // and a vector in the first cycle after the reset is taken
    ready_percent = 0;
    send(3'd6, 8, 1'b0);
    repeat (6) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    ready_percent = 100;
    send(3'd2, 8, 1'b1);
    settle(40);

    if (errors != 0) begin
      $fatal(1, "%0d checks failed", errors);
    end
    $display("PASS wgt_tx, %0d beats", beats);
    $finish;
  end

endmodule
