// -----------------------------------------------------------------------------
// sequencer_tb.sv         Unit bench of the slot sequencer with task stubs
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module sequencer_tb;

  import bfjd_pkg::*;

  `include "unit_check.svh"

  localparam int LANES      = 4;
  localparam int SLOT       = 52650;
  localparam int FIRST_SLOT = 600;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6.41 clk = !clk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ===========================================================================
  // Sequencer
  // ===========================================================================

  logic         commit;
  slot_config_t cfg;
  logic [3:0]   max_users;
  slot_config_t slot_cfg;
  slot_config_t detector_cfg;

  logic         slot_start;
  logic         df2_start;
  logic         start_parity;
  logic         chip_valid;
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
  mem_req_t     spare_req;

  logic         lanes_enable;
  logic         combiner_enable;
  logic         gram_enable;
  logic         cholesky_enable;
  logic         solve_enable;

  logic         running;
  logic         synchronizing;
  logic [31:0]  slot_count;
  logic [15:0]  late_estimates;
  logic [15:0]  late_filter;
  logic [15:0]  dropped_symbols;
  logic [15:0]  dropped_weights;
  logic [15:0]  slot_busy;
  logic [15:0]  slot_busy_max;
  logic         ports_ready;
  logic         filter_field;

  assign ports_ready  = dut.ports_ready;
  assign filter_field = (dut.stage == dut.STAGE_FILTER2);

  sequencer #(
    .LANES (LANES)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .commit            (commit),
    .cfg               (cfg),
    .max_users         (max_users),
    .slot_cfg          (slot_cfg),
    .detector_cfg      (detector_cfg),
    .slot_start        (slot_start),
    .df2_start         (df2_start),
    .start_parity      (start_parity),
    .chip_valid        (chip_valid),
    .chip_field        (chip_field),
    .field_end         (field_end),
    .chip_enable       (chip_enable),
    .combiner_loading  (combiner_loading),
    .slot_parity       (slot_parity),
    .estimates_discard (estimates_discard),
    .weight_select     (weight_select),
    .weights_load      (weights_load),
    .user_start        (user_start),
    .user_abort        (user_abort),
    .user_busy         (user_busy),
    .user_done         (user_done),
    .user_updated      (user_updated),
    .filter_start      (filter_start),
    .filter_busy       (filter_busy),
    .filter_done       (filter_done),
    .gram_start        (gram_start),
    .gram_busy         (gram_busy),
    .gram_done         (gram_done),
    .cholesky_start    (cholesky_start),
    .cholesky_busy     (cholesky_busy),
    .cholesky_done     (cholesky_done),
    .solve_start       (solve_start),
    .solve_abort       (solve_abort),
    .solve_field       (solve_field),
    .solve_flag        (solve_flag),
    .solve_busy        (solve_busy),
    .solve_done        (solve_done),
    .symbols_dropped   (symbols_dropped),
    .weights_dropped   (weights_dropped),
    .user_ops          (user_ops),
    .filter_ops        (filter_ops),
    .gram_ops          (gram_ops),
    .cholesky_ops      (cholesky_ops),
    .solve_ops         (solve_ops),
    .lane_ops          (lane_ops),
    .filter_taps       (filter_taps),
    .gram_taps         (gram_taps),
    .lane_taps         (lane_taps),
    .user_wgt_req      (user_wgt_req),
    .combiner_wgt_req  (combiner_wgt_req),
    .wgt_req           (wgt_req),
    .user_cov_req      (user_cov_req),
    .filter_cov_req    (filter_cov_req),
    .gram_cov_req      (gram_cov_req),
    .cov_req           (cov_req),
    .filter_chol_req   (filter_chol_req),
    .gram_chol_req     (gram_chol_req),
    .cholesky_chol_req (cholesky_chol_req),
    .solve_chol_req    (solve_chol_req),
    .chol_req          (chol_req),
    .gram_spare_req    (gram_spare_req),
    .cholesky_spare_req(cholesky_spare_req),
    .spare_req         (spare_req),
    .lanes_enable      (lanes_enable),
    .combiner_enable   (combiner_enable),
    .gram_enable       (gram_enable),
    .cholesky_enable   (cholesky_enable),
    .solve_enable      (solve_enable),
    .running           (running),
    .synchronizing     (synchronizing),
    .slot_count        (slot_count),
    .late_estimates    (late_estimates),
    .late_filter       (late_filter),
    .dropped_symbols   (dropped_symbols),
    .dropped_weights   (dropped_weights),
    .slot_busy         (slot_busy),
    .slot_busy_max     (slot_busy_max)
  );

  // ===========================================================================
  // Task stubs
  // ===========================================================================

  int         user_time;
  int         filter_time;
  int         gram_time;
  int         cholesky_time;
  int         solve_time;
  logic [8:0] solve_drop;
  int         abort_delay;
  int         user_starts;
  int         filter_starts;
  int         gram_starts;
  int         cholesky_starts;
  int         solve_starts;
  logic [8:0] unused_drop [4];

  task_stub u_user (
    .clk (clk), .rst_n (rst_n), .start (user_start), .abort (user_abort), .duration (user_time), .abort_delay (abort_delay),
    .drop_count (9'd0), .busy (user_busy), .done (user_done), .dropped (unused_drop[0]), .starts (user_starts)
  );

  task_stub u_filter (
    .clk (clk), .rst_n (rst_n), .start (filter_start), .abort (1'b0), .duration (filter_time), .abort_delay (0),
    .drop_count (9'd0), .busy (filter_busy), .done (filter_done), .dropped (unused_drop[1]), .starts (filter_starts)
  );

  task_stub u_gram (
    .clk (clk), .rst_n (rst_n), .start (gram_start), .abort (1'b0), .duration (gram_time), .abort_delay (0),
    .drop_count (9'd0), .busy (gram_busy), .done (gram_done), .dropped (unused_drop[2]), .starts (gram_starts)
  );

  task_stub u_cholesky (
    .clk (clk), .rst_n (rst_n), .start (cholesky_start), .abort (1'b0), .duration (cholesky_time), .abort_delay (0),
    .drop_count (9'd0), .busy (cholesky_busy), .done (cholesky_done), .dropped (unused_drop[3]), .starts (cholesky_starts)
  );

  task_stub u_solve (
    .clk (clk), .rst_n (rst_n), .start (solve_start), .abort (solve_abort), .duration (solve_time), .abort_delay (0),
    .drop_count (solve_drop), .busy (solve_busy), .done (solve_done), .dropped (symbols_dropped), .starts (solve_starts)
  );

  // ===========================================================================
  // Antenna port stand-in, as ant_rx frames it
  // ===========================================================================

  logic       pin_valid;
  logic [2:0] pin_user;
  logic       port_valid;
  logic [2:0] port_user;
  logic       in_field;
  logic [8:0] count;
  logic       accept;
  logic       last;

  assign accept = port_valid && chip_enable && (port_user[0] || in_field);
  assign last   = !port_user[0] && (count == 9'd351);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_user  <= '0;
      in_field   <= 1'b0;
      count      <= '0;
      slot_start <= 1'b0;
      df2_start  <= 1'b0;
      chip_valid <= 1'b0;
      chip_field <= 1'b0;
      field_end  <= 1'b0;
      start_parity <= 1'b0;
    end else begin
      port_valid <= pin_valid;
      port_user  <= pin_user;
      if (!chip_enable) begin
        in_field <= 1'b0;
      end else if (accept) begin
        in_field <= !last;
        count    <= port_user[0] ? 9'd1 : count + 9'd1;
      end
      slot_start <= port_valid && port_user[0] && !port_user[1];
      df2_start  <= port_valid && port_user[0] && port_user[1];
      chip_valid <= accept;
      field_end  <= accept && last;
      if (accept) begin
        chip_field <= port_user[1];
      end
      if (port_valid && port_user[0] && !port_user[1]) begin
        start_parity <= port_user[2];
      end
    end
  end

  // Beats of slot s: chip i at pin cycle base + 52,650 s + floor(975 i / 16)
  int base_cycle = -1;
  int slots_played = 0;

  always @(posedge clk) begin
    int offset;
    int chip;
    int slot_index;
    pin_valid <= 1'b0;
    pin_user  <= '0;
    if (base_cycle >= 0 && cycle >= base_cycle) begin
      slot_index = (cycle - base_cycle) / SLOT;
      offset     = (cycle - base_cycle) % SLOT;
      chip       = (offset * 16 + 974) / 975;
      if (slot_index < slots_played && (975 * chip) / 16 == offset && chip < 848 && (chip < 352 || chip >= 496)) begin
        pin_valid <= 1'b1;
        pin_user  <= {1'(slot_index), 1'(chip >= 496), 1'(chip == 0 || chip == 496)};
      end
    end
  end

  // ===========================================================================
  // Monitors
  // ===========================================================================

  int marker_cycle;
  int markers;
  int field_end_cycle [2];
  int user_start_cycle;
  int user_abort_cycle;
  int user_done_cycle;
  int filter_start_cycle;
  int filter_done_cycle;
  int gram_start_cycle;
  int gram_done_cycle;
  int cholesky_start_cycle;
  int cholesky_done_cycle;
  int solve_start_cycle;
  int solve_abort_cycle;
  int solve_done_cycle;
  int load_cycle;
  int loads;
  int accepted;
  int busy_cycles;
  int busy_slot;
  int busy_max;
  int gate_errors;
  int order_errors;
  int init_writes;
  int init_errors;
  int clear_writes;
  int clear_errors;
  logic filter_field_seen;
  logic solve_field_seen;
  logic solve_flag_seen;
  logic solve_flag_end;
  slot_config_t detector_at_filter;
  slot_config_t slot_at_filter;

  always @(posedge clk) begin
    if (rst_n) begin
      if (slot_start && ports_ready) begin
        marker_cycle <= cycle;
        markers      <= markers + 1;
      end
      if (field_end) begin
        field_end_cycle[chip_field] <= cycle;
      end
      if (chip_valid) begin
        accepted <= accepted + 1;
      end
      if (user_start) begin
        user_start_cycle <= cycle;
      end
      if (user_abort) begin
        user_abort_cycle <= cycle;
      end
      if (user_done) begin
        user_done_cycle <= cycle;
      end
      if (filter_start) begin
        filter_start_cycle <= cycle;
        filter_field_seen  <= filter_field;
        detector_at_filter <= detector_cfg;
        slot_at_filter     <= slot_cfg;
      end
      if (filter_done) begin
        filter_done_cycle <= cycle;
      end
      if (gram_start) begin
        gram_start_cycle <= cycle;
      end
      if (gram_done) begin
        gram_done_cycle <= cycle;
      end
      if (cholesky_start) begin
        cholesky_start_cycle <= cycle;
      end
      if (cholesky_done) begin
        cholesky_done_cycle <= cycle;
      end
      if (solve_start) begin
        solve_start_cycle <= cycle;
        solve_field_seen  <= solve_field;
      end
      if (solve_busy) begin
        solve_flag_seen <= solve_flag;
      end
      if (solve_abort) begin
        solve_abort_cycle <= cycle;
      end
      if (solve_done) begin
        solve_done_cycle <= cycle;
        solve_flag_end   <= solve_flag;
      end
      if (weights_load) begin
        load_cycle <= cycle;
        loads      <= loads + 1;
      end

      // Two tasks never run together
      if (32'(user_busy) + 32'(filter_busy) + 32'(gram_busy) + 32'(cholesky_busy) + 32'(solve_busy) > 1) begin
        order_errors <= order_errors + 1;
      end

      // Every gate is open while its unit works
      if ((user_busy || filter_busy || gram_busy || cholesky_busy || solve_busy) && !lanes_enable) begin
        gate_errors <= gate_errors + 1;
      end
      if ((gram_start || gram_busy || gram_done) != gram_enable) begin
        gate_errors <= gate_errors + 1;
      end
      if ((cholesky_start || cholesky_busy || cholesky_done) != cholesky_enable) begin
        gate_errors <= gate_errors + 1;
      end
      if ((solve_start || solve_busy || solve_done) && !solve_enable) begin
        gate_errors <= gate_errors + 1;
      end
      if ((chip_valid || weights_load || combiner_loading) && !combiner_enable) begin
        gate_errors <= gate_errors + 1;
      end

      // Busy cycles between slot starts, as SLOT_BUSY counts them
      if (slot_start && ports_ready) begin
        busy_slot   <= busy_cycles;
        busy_cycles <= (user_busy || filter_busy || gram_busy || cholesky_busy || solve_busy) ? 1 : 0;
        if (markers > 0 && busy_cycles > busy_max) begin
          busy_max <= busy_cycles;
        end
      end else if (user_busy || filter_busy || gram_busy || cholesky_busy || solve_busy) begin
        busy_cycles <= busy_cycles + 1;
      end

      // Memory initialization
      if (cov_req.en && cov_req.we && clear_writes < 512) begin
        clear_writes <= clear_writes + 1;
        if (cov_req.addr != 11'(clear_writes) || cov_req.wmask != 4'hF || cov_req.wdata != 32'h0) begin
          clear_errors <= clear_errors + 1;
        end
      end
      if (wgt_req.en && wgt_req.we && init_writes < 128) begin
        init_writes <= init_writes + 1;
        if (wgt_req.addr != 11'(init_writes) || wgt_req.wmask != 4'hF ||
            wgt_req.wdata != ((init_writes % 8 == (init_writes / 8) % 8) ? 32'h100 : 32'h0)) begin
          init_errors <= init_errors + 1;
        end
      end
    end
  end

  // ===========================================================================
  // Helpers
  // ===========================================================================

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic wait_until(input int target);
    while (cycle < target) begin
      step();
    end
  endtask

  // Pin cycle of chip i of slot s
  function automatic int pin_cycle(input int s, input int chip);
    return base_cycle + SLOT * s + (975 * chip) / 16;
  endfunction

  // Marker cycle of slot s: pin flop, port register, marker register
  function automatic int slot_marker(input int s);
    return pin_cycle(s, 0) + 3;
  endfunction

  task automatic set_times(input int user_cycles, input int filter_cycles, input int gram_cycles,
                           input int cholesky_cycles, input int solve_cycles);
    user_time     = user_cycles;
    filter_time   = filter_cycles;
    gram_time     = gram_cycles;
    cholesky_time = cholesky_cycles;
    solve_time    = solve_cycles;
  endtask

  function automatic slot_config_t make_cfg(input logic [3:0] users, input logic [3:0] iterations, input logic [31:0] shift);
    slot_config_t value;
    value               = '0;
    value.users         = users;
    value.iterations    = iterations;
    value.beam_shift    = shift;
    value.channel_shift = 5'd20;
    for (int k = 0; k < 8; k++) begin
      value.codes[32 * k +: 32] = 32'h1357_9BDF + 32'(k);
    end
    return value;
  endfunction

  task automatic reset_monitors();
    markers         = 0;
    accepted        = 0;
    loads           = 0;
    busy_cycles     = 0;
    busy_max        = 0;
    init_writes     = 0;
    init_errors     = 0;
    clear_writes    = 0;
    clear_errors    = 0;
  endtask

  // ===========================================================================
  // Merge check
  // ===========================================================================

  task automatic check_merge();
    for (int n = 0; n < 20; n++) begin
      for (int i = 0; i < LANES; i++) begin
        user_ops[i]     = lane_op_t'({$urandom, $urandom, $urandom, $urandom});
        filter_ops[i]   = lane_op_t'({$urandom, $urandom, $urandom, $urandom});
        gram_ops[i]     = lane_op_t'({$urandom, $urandom, $urandom, $urandom});
        cholesky_ops[i] = lane_op_t'({$urandom, $urandom, $urandom, $urandom});
        solve_ops[i]    = lane_op_t'({$urandom, $urandom, $urandom, $urandom});
        filter_taps[i]  = tap_load_t'({$urandom, $urandom});
        gram_taps[i]    = tap_load_t'({$urandom, $urandom});
      end
      user_wgt_req      = mem_req_t'({$urandom, $urandom});
      combiner_wgt_req  = mem_req_t'({$urandom, $urandom});
      user_cov_req      = mem_req_t'({$urandom, $urandom});
      filter_cov_req    = mem_req_t'({$urandom, $urandom});
      gram_cov_req      = mem_req_t'({$urandom, $urandom});
      filter_chol_req   = mem_req_t'({$urandom, $urandom});
      gram_chol_req     = mem_req_t'({$urandom, $urandom});
      cholesky_chol_req = mem_req_t'({$urandom, $urandom});
      solve_chol_req    = mem_req_t'({$urandom, $urandom});
      gram_spare_req    = mem_req_t'({$urandom, $urandom});
      cholesky_spare_req = mem_req_t'({$urandom, $urandom});
      #1;
      for (int i = 0; i < LANES; i++) begin
        lane_op_t  ops;
        tap_load_t taps;
        ops  = user_ops[i] | filter_ops[i] | gram_ops[i] | cholesky_ops[i] | solve_ops[i];
        taps = filter_taps[i] | gram_taps[i];
        check("lane op merge low", lane_ops[i][63:0], ops[63:0]);
        check("lane op merge high", 64'(lane_ops[i][$bits(lane_op_t)-1:64]), 64'(ops[$bits(lane_op_t)-1:64]));
        check("tap merge", 64'(lane_taps[i]), 64'(taps));
      end
      check("cov merge", 64'(cov_req), 64'(user_cov_req | filter_cov_req | gram_cov_req));
      check("chol merge", 64'(chol_req), 64'(filter_chol_req | gram_chol_req | cholesky_chol_req | solve_chol_req));
      check("spare merge", 64'(spare_req), 64'(gram_spare_req | cholesky_spare_req));
    end
    for (int i = 0; i < LANES; i++) begin
      user_ops[i]     = '0;
      filter_ops[i]   = '0;
      gram_ops[i]     = '0;
      cholesky_ops[i] = '0;
      solve_ops[i]    = '0;
      filter_taps[i]  = '0;
      gram_taps[i]    = '0;
    end
    user_wgt_req      = '0;
    user_cov_req      = '0;
    filter_cov_req    = '0;
    gram_cov_req      = '0;
    filter_chol_req   = '0;
    gram_chol_req     = '0;
    cholesky_chol_req = '0;
    solve_chol_req    = '0;
    gram_spare_req    = '0;
    cholesky_spare_req = '0;
    combiner_wgt_req  = mem_req_t'({$urandom, $urandom});
    #1;
    check("wgt merge", 64'(wgt_req), 64'(combiner_wgt_req | dut.init_wgt_req));
    combiner_wgt_req = '0;
  endtask

  // ===========================================================================
  // Served slot: the task chain from its first chip to its DF2 filter
  // ===========================================================================

  task automatic check_served_chain(input int s, input string name, input logic flag);
    int marker;
    marker = slot_marker(s);

    // DF1 filter after the field has drained, with the slot's configuration
    wait (filter_starts > 0 && filter_start_cycle > marker && filter_field_seen == 1'b0);
    step();
    check({name, " filter 1 after drain and user"}, 64'(filter_start_cycle),
          64'((field_end_cycle[0] + 34 > user_done_cycle + 2) ? field_end_cycle[0] + 34 : user_done_cycle + 2));
    check({name, " detector context at filter 1"}, 64'(detector_at_filter.users), 64'(slot_at_filter.users));
    check({name, " detector codes at filter 1"}, detector_cfg.codes[63:0], slot_at_filter.codes[63:0]);

    // Gram, Cholesky and solve in order
    wait (gram_start_cycle > filter_start_cycle);
    check({name, " gram after filter"}, 64'(gram_start_cycle - filter_done_cycle), 64'(1));
    wait (cholesky_start_cycle > gram_start_cycle);
    check({name, " cholesky after gram"}, 64'(cholesky_start_cycle - gram_done_cycle), 64'(1));
    wait (solve_start_cycle > cholesky_start_cycle);
    check({name, " solve after cholesky"}, 64'(solve_start_cycle - cholesky_done_cycle), 64'(1));
    step();
    check({name, " solve field 1"}, 64'(solve_field_seen), 64'(1'b0));
    check({name, " solve flag field 1"}, 64'(solve_flag), 64'(flag));
  endtask

  // ===========================================================================
  // Test sequence
  // ===========================================================================

  initial begin
    commit            = 1'b0;
    cfg               = make_cfg(4'd5, 4'd8, 32'h8888_8888);
    combiner_loading  = 1'b0;
    user_updated      = 8'hFF;
    weights_dropped   = 1'b0;
    solve_drop        = 9'd0;
    abort_delay       = 0;
    gate_errors       = 0;
    order_errors      = 0;
    set_times(10000, 11000, 8000, 1500, 2000);
    reset_monitors();
    pin_valid = 1'b0;
    pin_user  = '0;
    check_merge();
    check("max users", 64'(max_users), 64'(4'd8));
    repeat (3) step();

    // -------------------------------------------------------------------------
    // Reset, weight initialization and a lone first chip in the first cycle
    // -------------------------------------------------------------------------

    @(negedge clk);
    rst_n = 1'b1;
    pin_valid = 1'b1;
    pin_user  = 3'b001;
    commit    = 1'b1;
    step();
    pin_valid = 1'b0;
    pin_user  = '0;
    begin
      int open_cycles;
      open_cycles = 0;
      for (int n = 1; n < 511; n++) begin
        if (ports_ready || chip_enable || estimates_discard) begin
          open_cycles++;
        end
        step();
      end
      check("ports closed during initialization", 64'(open_cycles), 64'(0));
    end
    check("ports closed before the last write", 64'({ports_ready, chip_enable}), 64'(0));
    step();
    check("ports ready with the last write", 64'({ports_ready, chip_enable}), 64'(2'b11));
    step();
    check("initialization writes", 64'(init_writes), 64'(128));
    check("initialization values", 64'(init_errors), 64'(0));
    check("u_cov cleared", 64'(clear_writes), 64'(512));
    check("u_cov clear values", 64'(clear_errors), 64'(0));
    step();
    check("weight file load after initialization", 64'(loads), 64'(1));
    check("lone first chip ignored", 64'({running, markers, slot_count}), 64'(0));
    check("synchronizing after reset", 64'(synchronizing), 64'(1'b1));
    check("no discard before a slot", 64'(estimates_discard), 64'(1'b0));
    check("status counters after reset", 64'({late_estimates, late_filter, dropped_symbols, slot_busy}), 64'(0));

    // Combiner gate follows its load
    combiner_loading = 1'b1;
    #1;
    check("combiner gate while loading", 64'(combiner_enable), 64'(1'b1));
    combiner_loading = 1'b0;
    #1;
    check("combiner gate idle", 64'(combiner_enable), 64'(1'b0));
    check("lanes gate idle", 64'({lanes_enable, gram_enable, cholesky_enable, solve_enable}), 64'(0));

    // -------------------------------------------------------------------------
    // Slot 0: synchronization
    // -------------------------------------------------------------------------

    base_cycle   = cycle + FIRST_SLOT;
    slots_played = 8;
    wait_until(slot_marker(0) + 1);
    check("slot 0 marker", 64'(marker_cycle), 64'(slot_marker(0)));
    step();
    check("slot 0 running", 64'({running, synchronizing, estimates_discard}), 64'(3'b111));
    check("slot 0 counted", 64'(slot_count), 64'(1));
    check("slot 0 parity", 64'(slot_parity), 64'(1'b0));
    check("slot 0 shadow", 64'(slot_cfg.users), 64'(4'd5));
    wait_until(slot_marker(0) + 26000);
    check("discard before cycle 26,000", 64'({estimates_discard, synchronizing}), 64'(2'b11));
    wait_until(slot_marker(0) + 26001);
    check("synchronized at cycle 26,000", 64'({estimates_discard, synchronizing}), 64'(2'b00));
    check("still running", 64'(running), 64'(1'b1));
    wait_until(slot_marker(1) - 10);
    check("no task in synchronization", 64'(user_starts + filter_starts + gram_starts + cholesky_starts + solve_starts), 64'(0));
    check("fields written in synchronization", 64'(accepted), 64'(704));
    check("no busy cycles yet", 64'(slot_busy), 64'(0));

    // -------------------------------------------------------------------------
    // Slot 1: first served slot
    // -------------------------------------------------------------------------

    cfg = make_cfg(4'd12, 4'd3, 32'h7777_7777);
    wait_until(slot_marker(1) + 3);
    check("slot 1 user start", 64'(user_start_cycle - slot_marker(1)), 64'(2));
    check("slot 1 shadow users clamped", 64'(slot_cfg.users), 64'(4'd8));
    check("slot 1 shadow iterations", 64'(slot_cfg.iterations), 64'(4'd3));
    check("slot 1 shadow shift", 64'(slot_cfg.beam_shift), 64'(32'h7777_7777));
    check("slot 1 parity", 64'(slot_parity), 64'(1'b1));
    check("slot 1 counted", 64'({running, synchronizing, slot_count}), 64'({1'b1, 1'b0, 32'd2}));
    check("slot 1 busy of slot 0", 64'(slot_busy), 64'(0));
    cfg = make_cfg(4'd6, 4'd1, 32'h1111_1111);
    check_served_chain(1, "slot 1", 1'b1);

    // Weights switch after DF2 has been combined, and the filter follows
    wait (filter_start_cycle > solve_start_cycle);
    check("slot 1 weight select", 64'(weight_select), 64'(8'hFF));
    check("slot 1 weight file reload", 64'(load_cycle - field_end_cycle[1]), 64'(filter_start_cycle - field_end_cycle[1] - 1));
    check("slot 1 loads", 64'(loads), 64'(2));
    step();
    check("slot 1 filter 2 field", 64'(filter_field_seen), 64'(1'b1));
    check("slot 1 filter 2 after drain", 64'(filter_start_cycle - field_end_cycle[1] >= 32 &&
                                             filter_start_cycle - field_end_cycle[1] <= 34), 64'(1));
    check("slot 1 solve done before filter 2", 64'(solve_done_cycle < filter_start_cycle), 64'(1));
    check("slot 1 filter 2 before slot 2", 64'(filter_start_cycle < slot_marker(2)), 64'(1));
    check("slot 1 DF1 flag held to its end", 64'(solve_flag_end), 64'(1'b1));

    // -------------------------------------------------------------------------
    // Slot 2: users never finish, solve held back, clamp from zero
    // -------------------------------------------------------------------------

    set_times(0, 11000, 8000, 1500, 0);
    user_updated = 8'h03;
    solve_drop   = 9'd100;
    wait_until(slot_marker(2) + 3);
    check("slot 2 shadow users", 64'(slot_cfg.users), 64'(4'd6));
    check("slot 2 detector keeps slot 1", 64'(detector_cfg.users), 64'(4'd8));
    check("slot 2 no user before DF2 solve", 64'(user_starts), 64'(1));
    check("slot 2 busy of slot 1", 64'(slot_busy), 64'(busy_slot));
    set_times(0, 11000, 8000, 1500, 2000);
    wait (solve_starts == 2);
    step();
    check("slot 1 solve field 2", 64'(solve_field_seen), 64'(1'b1));
    check("slot 1 solve flag field 2", 64'(solve_flag), 64'(1'b1));
    set_times(0, 11000, 8000, 1500, 0);
    wait (user_starts == 2);
    step();
    check("slot 2 user after DF2 solve", 64'(user_start_cycle - solve_done_cycle), 64'(2));
    wait_until(slot_marker(2) + 26005);
    check("slot 2 abort at the deadline", 64'(user_abort_cycle - slot_marker(2)), 64'(26001));
    check("slot 2 late estimates", 64'(late_estimates), 64'(1));
    check("slot 2 filter after abort", 64'(filter_start_cycle - user_done_cycle), 64'(2));
    check("slot 2 detector context", 64'(detector_cfg.users), 64'(4'd6));
    wait (solve_starts == 3);
    step();
    check("slot 2 solve flag late estimates", 64'(solve_flag), 64'(1'b1));
    wait (solve_done_cycle > solve_start_cycle);
    check("slot 2 solve aborted before the latest filter start", 64'(solve_abort_cycle - slot_marker(2)), 64'(51993));
    repeat (3) step();
    check("slot 2 filter 2 on time", 64'({late_filter, 16'(filter_start_cycle - slot_marker(2))}), 64'({16'd0, 16'd51996}));
    check("slot 2 dropped symbols", 64'(dropped_symbols), 64'(100));
    check("slot 2 weight select", 64'(weight_select), 64'(8'hFC));
    solve_drop = 9'd0;
    set_times(10000, 11000, 8000, 1500, 2000);
    commit = 1'b0;

    // -------------------------------------------------------------------------
    // Slot 3: idle, while slot 2's DF2 is still detected
    // -------------------------------------------------------------------------

    wait_until(slot_marker(3) + 2);
    check("slot 3 first chip refused", 64'(chip_enable), 64'(1'b0));
    check("slot 3 idle", 64'({running, synchronizing, estimates_discard}), 64'(3'b010));
    check("slot 3 not counted", 64'(slot_count), 64'(3));
    begin
      int accepted_before;
      accepted_before = accepted;
      wait (solve_starts == 4);
      step();
      check("slot 2 DF2 solved in idle slot", 64'(solve_field_seen), 64'(1'b1));
      check("slot 2 detector context kept", 64'(detector_cfg.users), 64'(4'd6));
      wait_until(slot_marker(4) - 10);
      check("slot 3 no chips", 64'(accepted - accepted_before), 64'(0));
      check("slot 3 no user", 64'(user_starts), 64'(2));
    end
    commit = 1'b1;
    cfg    = make_cfg(4'd0, 4'd8, 32'h8888_8888);

    // -------------------------------------------------------------------------
    // Slot 4: synchronization after idle; slot 5 first served
    // -------------------------------------------------------------------------

    wait_until(slot_marker(4) + 2);
    check("slot 4 synchronizes", 64'({running, synchronizing, estimates_discard}), 64'(3'b111));
    check("slot 4 counted", 64'(slot_count), 64'(4));
    // Slot 5: one user, clamped from zero, aborted with its estimates complete
    set_times(0, 11000, 8000, 1500, 2000);
    user_updated = 8'h01;
    wait_until(slot_marker(5) + 3);
    check("slot 5 served", 64'({running, synchronizing, user_starts}), 64'({1'b1, 1'b0, 32'd3}));
    check("slot 5 users clamped from zero", 64'(slot_cfg.users), 64'(4'd1));
    cfg = make_cfg(4'd8, 4'd8, 32'h8888_8888);
    check_served_chain(5, "slot 5", 1'b1);
    check("slot 5 aborted user not late", 64'(late_estimates), 64'(1));
    check("slot 5 filter on time", 64'(late_filter), 64'(0));
    set_times(10000, 11000, 8000, 1500, 2000);
    user_updated = 8'hFF;

    // -------------------------------------------------------------------------
    // Slot 6: Cholesky overruns, so DF2's filter starts late
    // -------------------------------------------------------------------------

    wait_until(slot_marker(6) + 3);
    set_times(10000, 11000, 8000, 14000, 2000);
    solve_drop = 9'd7;
    check_served_chain(6, "slot 6", 1'b0);
    check("slot 6 solve aborted at once", 64'(solve_abort_cycle - solve_start_cycle), 64'(1));
    wait (filter_starts == 8);
    step();
    check("slot 6 filter 2 late", 64'(filter_start_cycle > slot_marker(7)), 64'(1));
    check("slot 6 late filter counted", 64'(late_filter), 64'(1));
    check("slot 6 dropped symbols", 64'(dropped_symbols), 64'(107));
    wait (solve_starts == 8);
    step();
    check("slot 6 DF2 flagged late", 64'(solve_flag), 64'(1'b1));
    solve_drop = 9'd0;

    // Slot 7: the user task ends 3,573 cycles after its abort at the
    // deadline, so the DF1 filter starts one cycle past its latest start
    // (29,575, 650 cycles before chip 496) while DF2 has not begun
    set_times(0, 11000, 8000, 1500, 2000);
    abort_delay = 3573;
    wait (user_starts == 5);
    step();
    check("slot 7 user after slot 6 solve", 64'(user_start_cycle - solve_done_cycle), 64'(2));
    check("slot 7 user in time", 64'(user_start_cycle - slot_marker(7) < 26000), 64'(1));
    check("slot 7 counted", 64'(slot_count), 64'(7));
    wait (filter_starts == 9);
    step();
    check("slot 7 filter 1 start", 64'(filter_start_cycle - slot_marker(7)), 64'(29577));
    check("slot 7 late filter by the slot timer", 64'(late_filter), 64'(2));
    check("slot 7 not late estimates", 64'(late_estimates), 64'(1));
    abort_delay = 0;
    check("busy maximum", 64'(slot_busy_max), 64'(busy_max));
    check("no tasks overlap", 64'(order_errors), 64'(0));
    check("gates open while busy", 64'(gate_errors), 64'(0));

    // Dropped weight vectors
    for (int n = 0; n < 3; n++) begin
      weights_dropped = 1'b1;
      step();
      weights_dropped = 1'b0;
      step();
    end
    check("dropped weights", 64'(dropped_weights), 64'(3));

    // -------------------------------------------------------------------------
    // Core reset in slot 7 during Gram and Cholesky
    // -------------------------------------------------------------------------

    wait_until(slot_marker(7) + 35000);
    rst_n = 1'b0;
    #1;
    check("reset stops everything", 64'({running, chip_enable, ports_ready, user_busy, solve_start}), 64'(0));
    check("reset clears status", 64'({slot_count, late_estimates, late_filter, dropped_symbols, dropped_weights}), 64'(0));
    check("reset clears busy status", 64'({slot_busy, slot_busy_max}), 64'(0));
    check("reset clears weight select", 64'(weight_select), 64'(0));
    repeat (20) step();
    reset_monitors();
    @(negedge clk);
    rst_n = 1'b1;
    repeat (514) step();
    check("initialization after core reset", 64'({init_writes, init_errors}), 64'({32'd128, 32'd0}));
    check("u_cov cleared after core reset", 64'({clear_writes, clear_errors}), 64'({32'd512, 32'd0}));
    slots_played = 9;
    wait_until(slot_marker(8) + 3);
    check("slot 8 synchronizes after reset", 64'({running, synchronizing, estimates_discard}), 64'(3'b111));
    check("slot 8 counted from zero", 64'(slot_count), 64'(1));
    check("slot 7 work not resumed", 64'(cholesky_busy || solve_busy || gram_busy || filter_busy || user_busy), 64'(0));

    finish_bench();
  end

  initial begin
    #20_000_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
