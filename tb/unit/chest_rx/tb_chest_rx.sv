// -----------------------------------------------------------------------------
// tb_chest_rx.sv          Unit bench of the channel estimate receiver
// -----------------------------------------------------------------------------

module tb_chest_rx;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  logic        chest_tvalid;
  logic        chest_tready;
  logic [23:0] chest_tdata;
  logic [10:0] chest_tuser;
  logic        chest_tlast;
  logic        discard;
  logic        load_start;
  logic [2:0]  load_user;
  logic        load_parity;
  logic        load_stop;
  logic        est_valid;
  logic [6:0]  est_index;
  logic [23:0] est_data;
  logic        est_last;

  chest_rx dut (.*);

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
  // Reference
  // ===========================================================================

  // Beats are handed over in port order. While a user is loaded each beat is
  // kept or dropped by its parity and user, and the first kept last ends the
  // set. A beat taken after that waits for the next load or a discard.
  typedef logic [35:0] beat_t;

  beat_t  taken [$];
  beat_t  expected [$];
  logic   model_loading = 1'b0;
  logic [2:0] model_user;
  logic       model_parity;
  int     kept = 0;

  task automatic model_run();
    while (model_loading && taken.size() != 0) begin
      beat_t beat;
      beat = taken.pop_front();
      if (beat[34] == model_parity && beat[33:31] == model_user) begin
        expected.push_back(beat);
        if (beat[35]) begin
          model_loading = 1'b0;
        end
      end
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      taken.delete();
      model_loading = 1'b0;
    end else begin
      if (chest_tvalid && chest_tready) begin
        taken.push_back({chest_tlast, chest_tuser, chest_tdata});
      end
      if (discard) begin
        taken.delete();
      end
      model_run();
      if (!model_loading && taken.size() > (wrong("skid") ? 0 : 1)) begin
        fail("skid", $sformatf("%0d beats taken while not loading", taken.size()));
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && est_valid) begin
      beat_t beat;
      beat = {est_last, 4'd0, est_index, est_data};
      if (expected.size() == 0) begin
        fail("kept", $sformatf("unexpected estimate %09x", beat));
      end else begin
        beat_t want;
        want = expected.pop_front();
        want[34:31] = 4'd0;
        if (wrong("kept") && kept == 17) begin
          want[0] = !want[0];
        end
        if (beat != want) begin
          fail("kept", $sformatf("estimate %09x, expected %09x", beat, want));
        end
      end
      kept++;
    end
    if (!rst_n && chest_tready) begin
      fail("ready", "chest_tready high in reset");
    end
  end

  // ===========================================================================
  // Source
  // ===========================================================================

  beat_t source [$];
  int    gap_percent = 0;

  // A beat on offer stays until it is taken, as the protocol asks
  always @(posedge clk) begin
    if (!rst_n) begin
      chest_tvalid <= 1'b0;
    end else begin
      if (chest_tvalid && chest_tready) begin
        void'(source.pop_front());
      end
      if (!chest_tvalid || chest_tready) begin
        if (source.size() != 0 && $urandom_range(0, 99) >= gap_percent) begin
          chest_tvalid <= 1'b1;
          {chest_tlast, chest_tuser, chest_tdata} <= source[0];
        end else begin
          chest_tvalid <= 1'b0;
        end
      end
    end
  end

  // tlast [35], parity [34], user [33:31], tap [30:27], antenna [26:24]
  function automatic beat_t make(logic last, logic parity, logic [2:0] user, logic [3:0] tap,
                                 logic [2:0] antenna);
    return {last, parity, user, tap, antenna, 24'($urandom)};
  endfunction

  // one user's set in random order, with foreign beats before and among it
  task automatic queue_set(logic [2:0] user, logic parity, int foreign);
    int order [128];
    for (int i = 0; i < 128; i++) begin
      order[i] = i;
    end
    order.shuffle();
    for (int i = 0; i < 128; i++) begin
      if (foreign != 0 && $urandom_range(0, 15) == 0) begin
        source.push_back(make(1'($urandom), !parity, 3'($urandom), 4'($urandom), 3'($urandom)));
        source.push_back(make(1'b1, parity, user + 3'd1, 4'($urandom), 3'($urandom)));
      end
      source.push_back(make(i == 127, parity, user, 4'(order[i] / 8), 3'(order[i] % 8)));
    end
  endtask

  task automatic start_load(logic [2:0] user, logic parity);
    load_user   <= user;
    load_parity <= parity;
    load_start  <= 1'b1;
    @(posedge clk);
    load_start  <= 1'b0;
    model_user    = user;
    model_parity  = parity;
    model_loading = 1'b1;
  endtask

  task automatic wait_set(int limit);
    int waited;
    waited = 0;
    while (model_loading || expected.size() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("kept", "set not complete");
        return;
      end
    end
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    longint begun;
    void'($value$plusargs("bad=%s", bad));
    discard     = 1'b0;
    load_start  = 1'b0;
    load_stop   = 1'b0;
    load_user   = '0;
    load_parity = 1'b0;
    chest_tdata = '0;
    chest_tuser = '0;
    chest_tlast = 1'b0;

    // ready stays low in reset and until a load, with a beat waiting
    queue_set(3'd2, 1'b1, 0);
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (10) @(posedge clk);
    if (chest_tready || taken.size() != 0) begin
      fail("ready", "a beat taken before any load");
    end

    // full rate: a set of 128 in about 128 cycles
    begun = cycle;
    start_load(3'd2, 1'b1);
    wait_set(400);
    if (cycle - begun > (wrong("rate") ? 100 : 136)) begin
      fail("rate", $sformatf("a set took %0d cycles", cycle - begun));
    end
    $display("INFO full-rate set in %0d cycles", cycle - begun);

    // random gaps and foreign beats; the next user's beats arrive at once
    gap_percent = 30;
    queue_set(3'd5, 1'b0, 1);
    queue_set(3'd6, 1'b0, 1);
    start_load(3'd5, 1'b0);
    wait_set(2000);
    repeat (20) @(posedge clk);
    if (chest_tready != wrong("ready")) begin
      fail("ready", "chest_tready high between users");
    end
    start_load(3'd6, 1'b0);
    wait_set(2000);

    // a set abandoned half way: ready falls, the rest stays at the port
    queue_set(3'd1, 1'b1, 0);
    start_load(3'd1, 1'b1);
    while (kept < 128 * 3 + 60) @(posedge clk);
    gap_percent = 100;
    repeat (4) @(posedge clk);
    load_stop     <= 1'b1;
    @(posedge clk);
    load_stop     <= 1'b0;
    model_run();
    model_loading = 1'b0;
    expected.delete();
    repeat (3) @(posedge clk);
    if (chest_tready) begin
      fail("ready", "chest_tready high after the stop");
    end

    // synchronizing: everything is taken and dropped
    gap_percent = 0;
    discard <= 1'b1;
    repeat (200) @(posedge clk);
    if ((source.size() != 0) != wrong("discard")) begin
      fail("discard", $sformatf("%0d beats not taken while discarding", source.size()));
    end
    discard <= 1'b0;
    @(posedge clk);

    // reset in mid-set, then a load in the first cycle after it
    queue_set(3'd4, 1'b0, 1);
    start_load(3'd4, 1'b0);
    while (kept < 128 * 3 + 60 + 40) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    expected.delete();
    source.delete();
    rst_n <= 1'b1;
    queue_set(3'd0, 1'b1, 1);
    start_load(3'd0, 1'b1);
    wait_set(2000);

    repeat (10) @(posedge clk);
    $display("INFO %0d estimates kept", kept);
    if (errors != 0) begin
      $fatal(1, "%0d checks failed", errors);
    end
    $display("PASS chest_rx");
    $finish;
  end

endmodule
