// -----------------------------------------------------------------------------
// bfjd_tb.sv              Self-checking top-level testbench of bfjd
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module bfjd_tb;

  import bench_pkg::*;

  localparam int MAX_SLOTS = 8;

  // ===========================================================================
  // Clocks: cfg_clk toggles on every rising edge of core_clk
  // ===========================================================================

  real  period_ns;
  logic core_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic cfg_rst_n;

  initial begin
    period_ns = 12.82;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    cfg_clk  = 1'b0;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      cfg_clk  = ~cfg_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // Rising edges of core_clk so far. Slot start T is the number of the edge
  // at which the design takes the first chip of DF1.
  longint cycle;
  longint t0;
  int     slot_now;

  initial begin
    cycle    = 0;
    t0       = 64'h7fff_ffff_ffff;
    slot_now = -1;
  end

  always @(posedge core_clk) begin
    cycle              <= cycle + 1;
    bench_pkg::cycle    = cycle + 1;
    slot_now           <= (cycle + 1 >= t0) ? int'((cycle + 1 - t0) / longint'(SLOT_CYCLES)) : -1;
  end

  // ===========================================================================
  // Design
  // ===========================================================================

  logic         ant_tvalid;
  logic [159:0] ant_tdata;
  logic [2:0]   ant_tuser;
  logic         chest_tvalid;
  logic         chest_tready;
  logic [23:0]  chest_tdata;
  logic [10:0]  chest_tuser;
  logic         chest_tlast;
  logic         wgt_tvalid;
  logic         wgt_tready;
  logic [19:0]  wgt_tdata;
  logic [5:0]   wgt_tuser;
  logic         wgt_tlast;
  logic         sym_tvalid;
  logic         sym_tready;
  logic [31:0]  sym_tdata;
  logic [9:0]   sym_tuser;
  logic         sym_tlast;
  logic         axil_awvalid;
  logic         axil_awready;
  logic [11:0]  axil_awaddr;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [11:0]  axil_araddr;
  logic         axil_rvalid;
  logic         axil_rready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic [16:0]  scan_out;

  bfjd dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .ant_tvalid   (ant_tvalid),
    .ant_tdata    (ant_tdata),
    .ant_tuser    (ant_tuser),
    .chest_tvalid (chest_tvalid),
    .chest_tready (chest_tready),
    .chest_tdata  (chest_tdata),
    .chest_tuser  (chest_tuser),
    .chest_tlast  (chest_tlast),
    .wgt_tvalid   (wgt_tvalid),
    .wgt_tready   (wgt_tready),
    .wgt_tdata    (wgt_tdata),
    .wgt_tuser    (wgt_tuser),
    .wgt_tlast    (wgt_tlast),
    .sym_tvalid   (sym_tvalid),
    .sym_tready   (sym_tready),
    .sym_tdata    (sym_tdata),
    .sym_tuser    (sym_tuser),
    .sym_tlast    (sym_tlast),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .scan_in      (17'd0),
    .scan_out     (scan_out),
    .scan_en      (1'b0),
    .test_mode    (1'b0)
  );

  // ===========================================================================
  // Sources, master and checkers
  // ===========================================================================

  logic   armed;
  int     ant_slots;
  longint ant_sent;
  longint chest_accepted;
  longint wgt_beats;
  longint sym_beats;
  int     weight_drop_slot;
  int     symbol_drop_field;
  int     weights_received;
  int     weights_dropped;
  int     symbols_received;
  int     symbols_dropped;

  initial begin
    armed              = 1'b0;
    ant_slots          = 0;
    weight_drop_slot   = -1;
    symbol_drop_field  = -1;
    wgt_tready         = 1'b1;
    sym_tready         = 1'b1;
    core_rst_n         = 1'b1;
    cfg_rst_n          = 1'b1;
  end

  antenna_source #(.MAX_SLOTS(MAX_SLOTS)) u_ant (
    .clk    (core_clk),
    .cycle  (cycle),
    .start  (t0),
    .slots  (ant_slots),
    .tvalid (ant_tvalid),
    .tdata  (ant_tdata),
    .tuser  (ant_tuser),
    .sent   (ant_sent)
  );

  estimate_source #(.MAX_SLOTS(MAX_SLOTS)) u_chest (
    .clk      (core_clk),
    .tvalid   (chest_tvalid),
    .tready   (chest_tready),
    .tdata    (chest_tdata),
    .tuser    (chest_tuser),
    .tlast    (chest_tlast),
    .accepted (chest_accepted)
  );

  axil_master u_axil (
    .clk     (cfg_clk),
    .rst_n   (cfg_rst_n),
    .armed   (armed),
    .awvalid (axil_awvalid),
    .awready (axil_awready),
    .awaddr  (axil_awaddr),
    .wvalid  (axil_wvalid),
    .wready  (axil_wready),
    .wdata   (axil_wdata),
    .wstrb   (axil_wstrb),
    .bvalid  (axil_bvalid),
    .bready  (axil_bready),
    .bresp   (axil_bresp),
    .arvalid (axil_arvalid),
    .arready (axil_arready),
    .araddr  (axil_araddr),
    .rvalid  (axil_rvalid),
    .rready  (axil_rready),
    .rdata   (axil_rdata),
    .rresp   (axil_rresp)
  );

  stream_monitor #(.WIDTH(27), .NAME("wgt")) u_wgt_monitor (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .armed   (armed),
    .valid   (wgt_tvalid),
    .ready   (wgt_tready),
    .payload ({wgt_tlast, wgt_tuser, wgt_tdata}),
    .beats   (wgt_beats)
  );

  stream_monitor #(.WIDTH(43), .NAME("sym")) u_sym_monitor (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .armed   (armed),
    .valid   (sym_tvalid),
    .ready   (sym_tready),
    .payload ({sym_tlast, sym_tuser, sym_tdata}),
    .beats   (sym_beats)
  );

  weight_scoreboard u_weights (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .armed       (armed),
    .slot        (slot_now),
    .drop_slot   (weight_drop_slot),
    .tvalid      (wgt_tvalid),
    .tready      (wgt_tready),
    .tdata       (wgt_tdata),
    .tuser       (wgt_tuser),
    .tlast       (wgt_tlast),
    .received    (weights_received),
    .dropped     (weights_dropped)
  );

  symbol_scoreboard u_symbols (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .armed       (armed),
    .slot        (slot_now),
    .drop_field  (symbol_drop_field),
    .tvalid      (sym_tvalid),
    .tready      (sym_tready),
    .tdata       (sym_tdata),
    .tuser       (sym_tuser),
    .tlast       (sym_tlast),
    .received    (symbols_received),
    .dropped     (symbols_dropped)
  );

  // ===========================================================================
  // Core reset: no estimate is taken in reset or during weight initialization
  // ===========================================================================

  longint core_released;

  initial core_released = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n)
      core_released <= cycle + 1;
    if (armed && chest_tready && (!core_rst_n || cycle + 1 - core_released <= longint'(INIT_CYCLES)))
      fail($sformatf("chest: tready high %0d cycles after the core reset, before weight initialization ends",
                     cycle + 1 - core_released));
  end

  // ===========================================================================
  // Field starts outside the weight-file load
  // ===========================================================================

  // The load follows the weight initialization after a core reset and the
  // DF2 of a served slot. A first beat during it would be combined with a
  // weight file that is partly old and partly new.
  longint df2_ended;
  int     field_beats;

  initial begin
    df2_ended   = -longint'(LOAD_AFTER_DF2);
    field_beats = 0;
  end

  always @(posedge core_clk) begin
    longint since_reset;
    since_reset = cycle + 1 - core_released;
    if (core_rst_n && ant_tvalid) begin
      if (ant_tuser[0]) begin
        if (armed && since_reset >= LOAD_FROM_RESET && since_reset < LOAD_AFTER_RESET)
          fail($sformatf("ant: field begins %0d cycles after the core reset, inside the weight-file load",
                         since_reset));
        if (armed && cycle + 1 - df2_ended < LOAD_AFTER_DF2)
          fail($sformatf("ant: field begins %0d cycles after the last DF2 beat, inside the weight-file load",
                         cycle + 1 - df2_ended));
        field_beats <= 1;
      end else begin
        field_beats <= field_beats + 1;
        if (ant_tuser[1] && field_beats + 1 == FIELD_CHIPS)
          df2_ended <= cycle + 1;
      end
    end
  end

  // ===========================================================================
  // DF1 symbols of slot 3 so far, for the run that holds them back
  // ===========================================================================

  int held_df1_symbols;

  initial held_df1_symbols = 0;

  always @(posedge core_clk)
    if (armed && sym_tvalid && sym_tready && !sym_tuser[8] && slot_now == 3)
      held_df1_symbols <= held_df1_symbols + 1;

  // ===========================================================================
  // Symbols of the held-back field that left, counted at the port
  // ===========================================================================

  // A DF1 symbol leaves in its own slot and a DF2 symbol in the next. The
  // runs that use this count release their hold within that slot.
  int held_field_left;

  initial held_field_left = 0;

  always @(posedge core_clk)
    if (armed && sym_tvalid && sym_tready && symbol_drop_field >= 0
        && 2 * (slot_now - int'(sym_tuser[8])) + int'(sym_tuser[8]) == symbol_drop_field)
      held_field_left <= held_field_left + 1;

  // ===========================================================================
  // Weight packets that left, by slot, user and antenna
  // ===========================================================================

  logic [19:0] sent_weights [MAX_SLOTS][8][8];
  logic        sent_weight_seen [MAX_SLOTS][8];

  initial
    foreach (sent_weight_seen[s, k])
      sent_weight_seen[s][k] = 1'b0;

  always @(posedge core_clk)
    if (armed && wgt_tvalid && wgt_tready && slot_now >= 0 && slot_now < MAX_SLOTS) begin
      sent_weights[slot_now][wgt_tuser[5:3]][wgt_tuser[2:0]] <= wgt_tdata;
      sent_weight_seen[slot_now][wgt_tuser[5:3]]            <= 1'b1;
    end

  // ===========================================================================
  // Case data
  // ===========================================================================

  string       test;
  string       case_dir;
  logic [31:0] config_words [64];
  logic [31:0] sizes [4];
  logic [43:0] status_lines [16];
  int          weight_lines;
  int          symbol_lines;

  function automatic logic [31:0] config_word(input int set, input int index);
    return config_words[set * 16 + index];
  endfunction

  task automatic load_case();
    // df1_stall plays the workload case and expects its outputs, apart from
    // the field that it holds back
    if (test == "df1_stall" && case_dir.len() > test.len())
      case_dir = {case_dir.substr(0, case_dir.len() - test.len() - 1), "workload"};
    for (int i = 0; i < 64; i++)
      config_words[i] = '0;
    for (int i = 0; i < 4; i++)
      sizes[i] = '0;
    for (int i = 0; i < 16; i++)
      status_lines[i] = '1;
    $readmemh({case_dir, "/config.hex"}, config_words);
    $readmemh({case_dir, "/status.hex"}, status_lines);
    $readmemh({case_dir, "/sizes.hex"}, sizes);
    if (sizes[0] == 0 || sizes[0] > MAX_SLOTS)
      fail($sformatf("case %s: %0d slots in sizes.hex", case_dir, sizes[0]));
    if (status_lines[0] === '1)
      fail($sformatf("case %s: no counters in status.hex", case_dir));
    weight_lines = int'(sizes[1]);
    symbol_lines = int'(sizes[2]);
    u_ant.load({case_dir, "/chips.hex"});
    u_chest.load({case_dir, "/estimates.hex"});
    u_weights.load({case_dir, "/weights.hex"}, weight_lines);
    u_symbols.load({case_dir, "/symbols.hex"}, symbol_lines);
  endtask

  // ===========================================================================
  // Timing helpers
  // ===========================================================================

  function automatic longint slot_start(input int slot);
    return t0 + longint'(slot) * SLOT_CYCLES;
  endfunction

  // returns in the low phase after rising edge number 'target', where
  // inputs can be driven for the next edge
  task automatic wait_cycle(input longint target);
    // one long delay first, because waking on every edge costs more
    // simulation time than the design does while it idles
    if (cycle + 2 < target)
      #(real'(target - cycle - 2) * period_ns);
    while (cycle < target)
      @(negedge core_clk);
  endtask

  task automatic wait_slot(input int slot, input int offset);
    wait_cycle(slot_start(slot) + longint'(offset));
  endtask

  // ===========================================================================
  // Configuration
  // ===========================================================================

  task automatic write_config(input int set, input int first, input int last);
    logic [11:0] addresses [12];
    addresses[0] = REG_USERS;
    addresses[1] = REG_ITERATIONS;
    addresses[2] = REG_BEAM_SHIFT;
    addresses[3] = REG_CHANNEL_SHIFT;
    for (int k = 0; k < 8; k++)
      addresses[4 + k] = REG_CODE + 12'(4 * k);
    for (int i = first; i <= last; i++)
      u_axil.write_ok(addresses[i], config_word(set, i));
  endtask

  function automatic logic [31:0] clamp_users(input logic [31:0] value);
    if (value[3:0] == 0)
      return 1;
    if (value[3:0] > MAX_USERS)
      return MAX_USERS;
    return {28'd0, value[3:0]};
  endfunction

  task automatic check_config(input int set);
    logic [31:0] iterations;
    iterations = config_word(set, 1) & 32'hF;
    if (iterations == 0)
      iterations = 1;
    u_axil.read_expect(REG_USERS, clamp_users(config_word(set, 0)), 32'hFFFF_FFFF, "USERS");
    u_axil.read_expect(REG_ITERATIONS, iterations, 32'hFFFF_FFFF, "ITERATIONS");
    u_axil.read_expect(REG_BEAM_SHIFT, config_word(set, 2), 32'hFFFF_FFFF, "BEAM_SHIFT");
    u_axil.read_expect(REG_CHANNEL_SHIFT, config_word(set, 3) & 32'h1F, 32'hFFFF_FFFF, "CHANNEL_SHIFT");
    for (int k = 0; k < 8; k++)
      u_axil.read_expect(REG_CODE + 12'(4 * k), config_word(set, 4 + k), 32'hFFFF_FFFF,
                         $sformatf("CODE_%0d", k));
  endtask

  function automatic int users_of(input int set);
    return int'(clamp_users(config_word(set, 0)));
  endfunction

  // ===========================================================================
  // Estimate plan: on-time users from T - 4,000, late ones from T + 28,000
  // ===========================================================================

  int est_on_time [MAX_SLOTS];
  int est_late    [MAX_SLOTS];

  task automatic offer_estimates(input int slots);
    fork
      for (int s = 0; s < slots; s++) begin
        wait_slot(s, -4000);
        u_chest.offer_users(s, 0, est_on_time[s]);
      end
      for (int s = 0; s < slots; s++) begin
        if (est_late[s] > 0) begin
          wait_slot(s, 28000);
          u_chest.offer_users(s, est_on_time[s], est_late[s]);
        end
      end
    join_none
  endtask

  // ===========================================================================
  // Power-on
  // ===========================================================================

  // Both resets are released for six core_clk cycles and asserted again, so
  // that the outputs of the two synchronizers fall. From a random start a
  // synchronizer can begin low, and the lanes, whose clocks are gated off in
  // reset, would then keep their random pipeline state in simulation.
  task automatic pulse_resets();
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    repeat (6) @(negedge core_clk);
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    repeat (4) @(negedge core_clk);
  endtask

  task automatic power_on(input int set, input logic commit);
    #1;
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    repeat (4) @(negedge core_clk);
    pulse_resets();
    armed = 1'b1;
    repeat (8) @(posedge core_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    write_config(set, 0, 11);
    if (commit)
      u_axil.write_ok(REG_CONTROL, 32'd1);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic start_slots(input longint first_slot_start, input int slots);
    t0        = first_slot_start;
    ant_slots = slots;
    if ($test$plusargs("verbose"))
      $display("slot 0 starts at cycle %0d, slots every %0d cycles", t0, SLOT_CYCLES);
    offer_estimates(slots);
  endtask

  // Two edges of the reset synchronizer and the usual two of a handshake
  task automatic check_first_access();
    $display("first-cycle write accepted at cfg_clk edge %0d and read at edge %0d after the cfg reset",
             u_axil.write_wait, u_axil.read_wait);
    if (u_axil.write_wait > 4 || u_axil.read_wait > 4)
      fail($sformatf("first-cycle access after the cfg reset accepted at edge %0d (write) and %0d (read), expected by 4",
                     u_axil.write_wait, u_axil.read_wait));
  endtask

  // ===========================================================================
  // End of run
  // ===========================================================================

  task automatic wait_outputs(input int last_slot);
    longint limit;
    limit = slot_start(last_slot + 1) + 30000;
    while (cycle < limit && (u_weights.pending(last_slot) > 0 || u_symbols.pending(2 * last_slot + 1) > 0))
      wait_cycle(cycle + 256);
    u_weights.finish(last_slot);
    u_symbols.finish(2 * last_slot + 1);
    $display("run %s: %0d weight packets checked, %0d dropped; %0d symbols checked, %0d dropped",
             test, weights_received, weights_dropped, symbols_received, symbols_dropped);
  endtask

  // status.hex lists the counters that the model predicts; the drop counters
  // are also held to the drops that the scoreboards counted
  task automatic check_counters();
    for (int i = 0; i < 16; i++)
      if (status_lines[i] !== '1)
        u_axil.read_expect(status_lines[i][43:32], status_lines[i][31:0], 32'hFFFF_FFFF,
                           $sformatf("status register 0x%03h", status_lines[i][43:32]));
    u_axil.read_expect(REG_DROPPED_SYMBOLS, symbols_dropped, 32'hFFFF_FFFF, "DROPPED_SYMBOLS");
    u_axil.read_expect(REG_DROPPED_WEIGHTS, weights_dropped, 32'hFFFF_FFFF, "DROPPED_WEIGHTS");
  endtask

  task automatic pass();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s", first_error);
      $error("%s", first_error);
    end
    $finish;
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  task automatic plan_all(input int slots, input int users);
    for (int s = 0; s < MAX_SLOTS; s++) begin
      est_on_time[s] = (s < slots) ? users : 0;
      est_late[s]    = 0;
    end
  endtask

  task automatic read_status_bit(input int bit_index, input logic expected, input string name);
    logic [31:0] value;
    u_axil.read_value(REG_STATUS, value);
    if (value[bit_index] != expected)
      fail($sformatf("STATUS %s is %0d in slot %0d, expected %0d", name, value[bit_index], slot_now, expected));
  endtask

  // sustained slots at the full user count, and the throughput figures
  task automatic run_workload();
    logic [31:0] busy;
    logic [31:0] users;
    power_on(0, 1'b1);
    plan_all(5, users_of(0));
    start_slots(cycle + 2000, 5);
    wait_slot(0, 100);
    read_status_bit(1, 1'b1, "synchronizing");
    wait_slot(1, 100);
    read_status_bit(0, 1'b1, "running");
    wait_outputs(3);
    check_counters();
    u_axil.read_value(REG_SLOT_BUSY_MAX, busy);
    u_axil.read_value(REG_USERS, users);
    if (busy[15:0] == 0)
      fail("SLOT_BUSY_MAX reads zero after three served slots");
    for (int f = 0; f < 2 * 4; f++)
      if (u_symbols.first_cycle[f] >= 0)
        $display("slot %0d DF%0d: symbols leave from T + %0d to T + %0d, %0d cycles", f / 2, f % 2 + 1,
                 u_symbols.first_cycle[f] - slot_start(f / 2 + f % 2),
                 u_symbols.last_cycle[f] - slot_start(f / 2 + f % 2),
                 u_symbols.last_cycle[f] - u_symbols.first_cycle[f] + 1);
    $display("FIGURE slot_cycles %0d", busy[15:0]);
    $display("FIGURE users %0d", users);
    report_rounding_bias(4);
  endtask

  // ===========================================================================
  // Rounding bias of the beam chips
  // ===========================================================================

  // The combiner's rounding of section 3.3, before saturation
  function automatic longint round_beam(input longint value, input int shift);
    if (shift == 0)
      return value;
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  // Weight of beam b on antenna a in slot s: the packet of the last slot
  // before s that sent one, else the unit beam of the core reset
  function automatic logic [19:0] current_weight(input int slot, input int beam, input int antenna);
    for (int t = slot - 1; t >= 0; t--)
      if (sent_weight_seen[t][beam])
        return sent_weights[t][beam][antenna];
    return (beam == antenna) ? 20'd256 : 20'd0;
  endfunction

  // Mean error of the unsaturated beam chips, in units of their last bit, over
  // every value and over the exact ties alone. The beam sums are formed here
  // from the chips sent and the weights that left the design; the design's own
  // beam chips are checked through the symbols.
  task automatic report_rounding_bias(input int slots);
    real    error_sum;
    real    tie_error_sum;
    longint count;
    longint ties;
    error_sum     = 0.0;
    tie_error_sum = 0.0;
    count         = 0;
    ties          = 0;
    for (int s = 0; s < slots; s++) begin
      logic signed [9:0] w_re [8][8];
      logic signed [9:0] w_im [8][8];
      for (int b = 0; b < 8; b++)
        for (int a = 0; a < 8; a++)
          {w_im[b][a], w_re[b][a]} = current_weight(s, b, a);
      for (int chip = 0; chip < 2 * FIELD_CHIPS; chip++) begin
        logic [159:0] word;
        word = u_ant.chips[s * 2 * FIELD_CHIPS + chip];
        for (int b = 0; b < 8; b++) begin
          int     shift;
          longint sums [2];
          shift   = int'(config_word(0, 2) >> (4 * b)) & 15;
          sums[0] = 0;
          sums[1] = 0;
          for (int a = 0; a < 8; a++) begin
            longint x_re;
            longint x_im;
            x_re     = longint'($signed(word[20 * a +: 10]));
            x_im     = longint'($signed(word[20 * a + 10 +: 10]));
            sums[0] += longint'(w_re[b][a]) * x_re + longint'(w_im[b][a]) * x_im;
            sums[1] += longint'(w_re[b][a]) * x_im - longint'(w_im[b][a]) * x_re;
          end
          foreach (sums[part]) begin
            longint rounded;
            longint error;
            rounded = round_beam(sums[part], shift);
            if (rounded > 127 || rounded < -127)
              continue;
            error      = (rounded <<< shift) - sums[part];
            error_sum += real'(error) / real'(longint'(1) <<< shift);
            count++;
            if (shift > 0 && (sums[part] & ((longint'(1) <<< shift) - 1)) == (longint'(1) <<< (shift - 1))) begin
              tie_error_sum += real'(error) / real'(longint'(1) <<< shift);
              ties++;
            end
          end
        end
      end
    end
    $display("beam chips: %0d unsaturated values, %0d exact ties", count, ties);
    $display("FIGURE round_bias_lsb %0.6f", error_sum / real'(count));
    $display("FIGURE round_tie_bias_lsb %0.6f", (ties > 0) ? tie_error_sum / real'(ties) : 0.0);
  endtask

  // six consecutive fields with both ports throttled
  task automatic run_fields();
    int whole;
    power_on(0, 1'b1);
    plan_all(5, users_of(0));
    start_slots(cycle + 2000, 5);
    fork
      forever begin
        @(negedge core_clk);
        sym_tready = ($urandom % 4) != 0;
        wgt_tready = ($urandom % 4) != 0;
      end
    join_none
    wait_outputs(3);
    check_counters();
    whole = u_symbols.fields_whole_at_ends();
    $display("fields with the first and last symbol of every user checked: %0d", whole);
    if (whole < 5)
      fail($sformatf("only %0d fields had their first and last symbols checked", whole));
  endtask

  task automatic run_fullscale();
    power_on(0, 1'b1);
    plan_all(4, users_of(0));
    start_slots(cycle + 2000, 4);
    wait_outputs(2);
    check_counters();
  endtask

  task automatic run_zero_user();
    power_on(0, 1'b1);
    plan_all(4, users_of(0));
    start_slots(cycle + 2000, 4);
    wait_outputs(2);
    check_counters();
  endtask

  // slot 2: users 0 to 2 on time, 3 and 4 late, the rest never; the DF1
  // symbols of slot 3 held back from the 41st until after the next field's
  // filter deadline
  task automatic run_late();
    longint limit;
    power_on(0, 1'b1);
    plan_all(5, users_of(0));
    est_on_time[2] = 3;
    est_late[2]    = 2;
    symbol_drop_field = 2 * 3;
    start_slots(cycle + 2000, 5);
    limit = slot_start(4) - 700;
    wait_slot(3, 0);
    while (held_df1_symbols < 40 && cycle < limit)
      @(negedge core_clk);
    sym_tready = 1'b0;
    wait_slot(4, 1000);
    sym_tready = 1'b1;
    wait_outputs(3);
    if (held_df1_symbols != 40)
      fail($sformatf("%0d symbols of slot 3 DF1 left before sym_tready fell, expected 40", held_df1_symbols));
    if (symbols_dropped == 0)
      fail("no symbol was dropped while sym_tready was held low");
    check_counters();
  endtask

  // sym_tready low from T_2 + 10,300 across the solve of slot 1 DF2, raised
  // at +release (T_2 + 21,346 by default) just before DF1 is ready. The tail
  // of that field is dropped and counted, and the block serves slots 2 and 3.
  // With +hold_weights the run also holds wgt_tready in slot 1 as wgt_stall
  // does, so that one run covers both output streams.
  task automatic run_stall_hang();
    int release_at;
    power_on(0, 1'b1);
    plan_all(5, users_of(0));
    symbol_drop_field = 2 * 1 + 1;
    if (!$value$plusargs("release=%d", release_at))
      release_at = 21346;
    check_release("stall_hang", release_at, 21200, 21600);
    start_slots(cycle + 2000, 5);
    if ($test$plusargs("hold_weights"))
      hold_weights(1);
    wait_slot(2, 10300);
    sym_tready = 1'b0;
    wait_slot(2, release_at);
    sym_tready = 1'b1;
    wait_outputs(3);
    if (symbols_dropped == 0)
      fail("no symbol was dropped while sym_tready was held low");
    if ($test$plusargs("hold_weights") && weights_dropped == 0)
      fail("no weight vector was dropped while wgt_tready was held low");
    check_counters();
    check_held_field(users_of(0));
  endtask

  // DROPPED_SYMBOLS must equal the symbols of the held field that never left
  task automatic check_held_field(input int users);
    int never_left;
    never_left = users * SYMBOLS - held_field_left;
    $display("held field %0d: %0d of %0d symbols left, %0d never left", symbol_drop_field, held_field_left,
             users * SYMBOLS, never_left);
    u_axil.read_expect(REG_DROPPED_SYMBOLS, never_left, 32'hFFFF_FFFF, "DROPPED_SYMBOLS against the held field");
  endtask

  // A status line that the run cannot predict is left out, as the case
  // files of stall runs do. The drop counters are still held to the
  // scoreboards' counts.
  task automatic unlist_status(input logic [11:0] address);
    for (int i = 0; i < 16; i++)
      if (status_lines[i] !== '1 && status_lines[i][43:32] == address)
        status_lines[i] = '1;
  endtask

  // A run's expectations hold only over the release times that its sweep
  // checked; a +release outside them stops the run before it starts.
  task automatic check_release(input string run, input int release_at, input int first, input int last);
    if (release_at < first || release_at > last)
      fail($sformatf("%s: +release=%0d is outside %0d to %0d, the range that this run assumes",
                     run, release_at, first, last));
  endtask

  // sym_tready low from T_1 + 39,000 across the solve of slot 1 DF1, raised
  // at +release (T_1 + 51,986 by default), so that the solve issues again
  // when it is abandoned for DF2's matched filter at T_1 + 51,994. The tail
  // of that field is dropped and counted, and every other output is the
  // workload's.
  task automatic run_df1_stall();
    int release_at;
    power_on(0, 1'b1);
    plan_all(5, users_of(0));
    symbol_drop_field = 2 * 1;
    unlist_status(REG_DROPPED_SYMBOLS);
    if (!$value$plusargs("release=%d", release_at))
      release_at = 51986;
    check_release("df1_stall", release_at, 50600, 52100);
    start_slots(cycle + 2000, 5);
    wait_slot(1, 39000);
    sym_tready = 1'b0;
    wait_slot(1, release_at);
    sym_tready = 1'b1;
    wait_outputs(3);
    check_counters();
    check_held_field(users_of(0));
  endtask

  // USERS of set 1 written during slot 1, so slot 2 serves fewer users than
  // slot 1, and set 0's written back during slot 2. With +release the run
  // also holds sym_tready across the solve of slot 1 DF2 as stall_hang does,
  // so the task after the abandoned solve is the per-user task of the
  // smaller slot, which still serves all its users in time.
  task automatic run_fewer_users();
    int release_at;
    power_on(0, 1'b1);
    plan_all(5, users_of(0));
    est_on_time[2] = users_of(1);
    start_slots(cycle + 2000, 5);
    wait_slot(1, 30000);
    write_config(1, 0, 0);
    if ($value$plusargs("release=%d", release_at)) begin
      check_release("fewer_users", release_at, 21200, 21600);
      symbol_drop_field = 2 * 1 + 1;
      unlist_status(REG_DROPPED_SYMBOLS);
      wait_slot(2, 10300);
      sym_tready = 1'b0;
      wait_slot(2, release_at);
      sym_tready = 1'b1;
    end
    wait_slot(2, 30000);
    write_config(0, 0, 0);
    wait_outputs(3);
    check_counters();
    if (symbol_drop_field >= 0)
      check_held_field(users_of(0));
  endtask

  // ===========================================================================
  // Abandoned work without a deadline, a missing field and a late last user
  // ===========================================================================

  // sym_tready low from T_2 + 10,300 across the solve of slot 1 DF2, with
  // slot 2 idle and slot 3 synchronizing, neither of which has a deadline for
  // it. Raised at T_2 + release (T_3 + 30,000 by default). The field must
  // leave whole within one substitution (2,776 cycles at 6 users), and slot 4,
  // the first slot after the stall, must be served in full.
  task automatic run_held_idle();
    int     release_at;
    longint released;
    longint first_left;
    longint last_left;
    power_on(0, 1'b1);
    plan_all(6, users_of(0));
    if (!$value$plusargs("release=%d", release_at))
      release_at = SLOT_CYCLES + 30000;
    if (release_at <= 10300 || release_at >= 2 * SLOT_CYCLES - 4000)
      fail($sformatf("held_idle: release at T_2 + %0d is outside slots 2 and 3", release_at));
    start_slots(cycle + 2000, 6);
    released = slot_start(2) + longint'(release_at);
    fork
      begin
        wait_slot(2, -3000);
        u_axil.write_ok(REG_CONTROL, 32'd0);
        wait_slot(2, 100);
        read_status_bit(0, 1'b0, "running");
        wait_slot(3, -3000);
        u_axil.write_ok(REG_CONTROL, 32'd1);
      end
      begin
        wait_slot(2, 10300);
        sym_tready = 1'b0;
        wait_slot(2, release_at);
        sym_tready = 1'b1;
      end
    join
    wait_outputs(4);
    check_counters();
    first_left = u_symbols.first_cycle[2 * 1 + 1];
    last_left  = u_symbols.last_cycle[2 * 1 + 1];
    $display("held field 3: released at T_2 + %0d, symbols left from %0d to %0d cycles after the release",
             release_at, first_left - released, last_left - released);
    if (first_left < released || last_left - released > 2776)
      fail($sformatf("slot 1 DF2 symbols left from %0d to %0d cycles after the release, expected within 2,776",
                     first_left - released, last_left - released));
    // Slot 3 synchronizes because slot 2 is idle, so slot 4 is the first
    // slot that can be served after the stall, whichever slot it ends in.
    if (u_symbols.first_cycle[2 * 4] < 0 || u_symbols.first_cycle[2 * 4 + 1] < 0)
      fail("slot 4, the first slot served after the stall, was not served in full");
    $display("stall ended at T_%0d + %0d, slot 4 served in full from T_4, %0d cycles later",
             released >= slot_start(3) ? 3 : 2,
             released - slot_start(released >= slot_start(3) ? 3 : 2), slot_start(4) - released);
  endtask

  // No beat of slot 2 DF1, so slot 2 never starts and its DF2 leaves a ready
  // mark that no task uses. Slots 3 and 4 run one field out of step: each
  // DF1 is abandoned as its solve starts and dropped whole, and each DF2 is
  // detected before it is complete, counted in LATE_FILTER and flagged, with
  // values that the specification does not define. At 3 users those symbols
  // leave by T + 35,500. A core reset from T_4 + 45,000 to T_4 + 45,200
  // restores full service: slot 5 synchronizes and slot 6 is served. The
  // counters just before the reset must read as the model's
  // reset_status.hex, one late filter and one dropped field for each slot.
  logic [31:0] field_lines  [64];
  logic [43:0] reset_status [16];

  task automatic run_missing_field();
    int reset_at;
    int reset_cycles;
    int watchdog;
    power_on(0, 1'b1);
    plan_all(8, users_of(0));
    for (int i = 0; i < 64; i++)
      field_lines[i] = '1;
    for (int i = 0; i < 16; i++)
      reset_status[i] = '1;
    $readmemh({case_dir, "/fields.hex"}, field_lines);
    $readmemh({case_dir, "/reset_status.hex"}, reset_status);
    if (reset_status[0] === '1)
      fail($sformatf("case %s: no counters in reset_status.hex", case_dir));
    for (int i = 0; i < 64; i++)
      if (field_lines[i] !== '1 && field_lines[i][23:20] == 4'd4)
        u_symbols.free_data[2 * int'(field_lines[i][31:28]) + int'(field_lines[i][27:24])] = 1'b1;
    if (!$value$plusargs("watchdog=%d", watchdog) || watchdog < 9 * SLOT_CYCLES)
      fail($sformatf("missing_field plays eight slots and needs +watchdog=%0d or more", 9 * SLOT_CYCLES));
    if (!$value$plusargs("reset_at=%d", reset_at))
      reset_at = 45000;
    if (reset_at < 37000 || reset_at > 51000)
      fail($sformatf("missing_field: +reset_at=%0d is outside 37000 to 51000, the range that this run assumes",
                     reset_at));
    reset_cycles = 200;
    u_ant.missing_field = 2 * 2;
    start_slots(cycle + 2000, 8);

    wait_slot(4, reset_at - 400);
    for (int i = 0; i < 16; i++)
      if (reset_status[i] !== '1)
        u_axil.read_expect(reset_status[i][43:32], reset_status[i][31:0], 32'hFFFF_FFFF,
                           $sformatf("status register 0x%03h before the core reset", reset_status[i][43:32]));
    if (cycle >= slot_start(4) + longint'(reset_at))
      fail("counters not read before the core reset");
    wait_slot(4, reset_at);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_slot(4, reset_at + reset_cycles);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_slot(5, 100);
    read_status_bit(1, 1'b1, "synchronizing");
    wait_slot(6, 100);
    read_status_bit(0, 1'b1, "running");
    wait_outputs(6);
    check_counters();
  endtask

  // Slot 2 with users 0 to 4 on time and user 5 offered from T_2 + offer
  // (25,800 by default), so its set completes just before the estimate
  // deadline and the per-user stage ends about a user later. Every output is
  // the model's, and the run prints how far the DF1 chain of slot 2 ends from
  // its solve deadline, T_2 + 51,994. With +release, sym_tready is also low
  // from T_2 + 40,000 to T_2 + release, and the tail of slot 2 DF1 is dropped
  // and counted as in df1_stall.
  // The last user's set is complete at the edge that takes its last beat.
  // Section 5 of the interface description serves a user whose set is
  // complete by cycle 26,000; the case's outputs are those of a slot with
  // every user served, so a run whose set completes outside 24,000 to
  // 25,999 is outside the case and stops.
  task automatic run_late_last();
    int     offer;
    int     release_at;
    longint target;
    longint completed;
    int     beats;
    beats = 128;
    power_on(0, 1'b1);
    plan_all(5, users_of(0));
    est_on_time[2] = users_of(0) - 1;
    if (!$value$plusargs("offer=%d", offer))
      offer = 25800;
    if (offer < 24000 - 2 * beats || offer > 26000 - beats)
      fail($sformatf("late_last: +offer=%0d is outside %0d to %0d, the range that this run assumes",
                     offer, 24000 - 2 * beats, 26000 - beats));
    if ($value$plusargs("release=%d", release_at)) begin
      symbol_drop_field = 2 * 2;
      unlist_status(REG_DROPPED_SYMBOLS);
    end
    start_slots(cycle + 2000, 5);
    wait_slot(2, offer);
    target = u_chest.accepted + longint'(u_chest.waiting()) + longint'(beats);
    u_chest.offer_users(2, users_of(0) - 1, 1);
    while (u_chest.accepted < target)
      @(negedge core_clk);
    completed = cycle - slot_start(2);
    $display("slot 2 user %0d: offered from T + %0d, set complete at T + %0d", users_of(0) - 1, offer,
             completed);
    if (completed < 24000 || completed > 25999)
      fail($sformatf("late_last: the set completes at T + %0d, outside 24,000 to 25,999", completed));
    if (symbol_drop_field >= 0) begin
      wait_slot(2, 40000);
      sym_tready = 1'b0;
      wait_slot(2, release_at);
      sym_tready = 1'b1;
    end
    wait_outputs(3);
    check_counters();
    if (u_symbols.last_cycle[2 * 2] >= 0)
      $display("slot 2 DF1: symbols leave from T + %0d to T + %0d, %0d cycles before the solve deadline T + 51994",
               u_symbols.first_cycle[2 * 2] - slot_start(2), u_symbols.last_cycle[2 * 2] - slot_start(2),
               slot_start(2) + 51994 - u_symbols.last_cycle[2 * 2]);
    if (symbol_drop_field >= 0)
      check_held_field(users_of(0));
  endtask

  // cfg reset near the end of slot 1, set 1 written across T_2
  task automatic run_cfg_reset();
    logic [31:0] value;
    logic [1:0]  resp;
    logic [31:0] status;
    longint      accepted;
    power_on(0, 1'b1);
    plan_all(6, users_of(0));
    for (int s = 3; s < 6; s++)
      est_on_time[s] = users_of(1);
    start_slots(cycle + 2000, 6);

    // reset alone, then a write and a read in its first cycle
    wait_slot(1, 52000);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (20) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    fork
      u_axil.write_ok(REG_ITERATIONS, 32'd3);
      u_axil.read_expect(REG_ITERATIONS, 32'd8, 32'hFFFF_FFFF, "ITERATIONS beside its write");
    join
    check_first_access();
    u_axil.read_expect(REG_ITERATIONS, 32'd3, 32'hFFFF_FFFF, "ITERATIONS");
    u_axil.read_expect(REG_CONTROL, 32'd0, 32'hFFFF_FFFF, "CONTROL after cfg reset");
    u_axil.read_expect(REG_USERS, 32'(MAX_USERS), 32'hFFFF_FFFF, "USERS after cfg reset");
    u_axil.read_expect(REG_BEAM_SHIFT, 32'h8888_8888, 32'hFFFF_FFFF, "BEAM_SHIFT after cfg reset");
    u_axil.read_expect(REG_CHANNEL_SHIFT, 32'h04, 32'hFFFF_FFFF, "CHANNEL_SHIFT after cfg reset");
    u_axil.read_expect(REG_CODE, 32'd0, 32'hFFFF_FFFF, "CODE_0 after cfg reset");

    // read data held by rready while the next address waits
    u_axil.read_held(REG_ITERATIONS, REG_BEAM_SHIFT, 5, value, status);
    if (value != 32'd3 || status != 32'h8888_8888)
      fail($sformatf("held reads of ITERATIONS and BEAM_SHIFT gave 0x%08h and 0x%08h, expected 0x3 and 0x88888888",
                     value, status));

    // clamps, then the first half of set 1 before T_2
    u_axil.write_ok(REG_USERS, 32'd0);
    u_axil.read_expect(REG_USERS, 32'd1, 32'hFFFF_FFFF, "USERS written 0");
    u_axil.write_ok(REG_ITERATIONS, 32'd0);
    u_axil.read_expect(REG_ITERATIONS, 32'd1, 32'hFFFF_FFFF, "ITERATIONS written 0");
    write_config(1, 0, 1);
    u_axil.read_expect(REG_USERS, clamp_users(config_word(1, 0)), 32'hFFFF_FFFF, "USERS above the clamp");
    if (cycle >= slot_start(2))
      fail("first half of set 1 not written before T_2");

    // slot 2 is idle: no estimate is pulled
    wait_slot(2, 100);
    accepted = chest_accepted;
    read_status_bit(0, 1'b0, "running");

    // second half, byte strobes, unmapped and read-only addresses
    value = config_word(1, 2);
    u_axil.write(REG_BEAM_SHIFT, value, 4'b0011, resp);
    u_axil.read_expect(REG_BEAM_SHIFT, {16'h8888, value[15:0]}, 32'hFFFF_FFFF,
                       "BEAM_SHIFT after a low-half write");
    u_axil.write(REG_BEAM_SHIFT, config_word(1, 2), 4'b1100, resp);
    write_config(1, 3, 11);
    u_axil.write(12'h0FC, 32'hFFFF_FFFF, 4'hF, resp);
    if (resp != RESP_SLVERR)
      fail($sformatf("write to unmapped 0x0FC answered %0d, expected SLVERR", resp));
    u_axil.read(12'h0FC, value, resp);
    if (resp != RESP_SLVERR || value != 0)
      fail($sformatf("read of unmapped 0x0FC gave 0x%08h answer %0d, expected 0 and SLVERR", value, resp));
    u_axil.read_value(REG_STATUS, status);
    u_axil.write_ok(REG_STATUS, ~status);
    u_axil.read_expect(REG_STATUS, status, 32'hFFFF_FFFF, "STATUS after a write");
    check_config(1);
    wait_slot(2, 20000);
    u_axil.write_ok(REG_CONTROL, 32'd1);
    wait_slot(3, -100);
    if (chest_accepted != accepted)
      fail($sformatf("%0d estimates taken in idle slot 2", chest_accepted - accepted));
    wait_slot(3, 100);
    read_status_bit(1, 1'b1, "synchronizing");
    wait_slot(4, 100);
    read_status_bit(0, 1'b1, "running");
    wait_outputs(4);
    check_counters();
  endtask

  // core reset during slot 1's Gram, released under chip 600 of the slot
  task automatic run_core_reset();
    logic [31:0] value;
    longint      release_cycle;
    int          users;
    users = users_of(0);
    power_on(0, 1'b1);
    plan_all(5, users);
    est_on_time[2] = 0;
    start_slots(cycle + 2000, 5);
    wait_slot(1, 30000);
    u_axil.read_value(REG_SLOT_COUNT, value);
    if (value == 0)
      fail("SLOT_COUNT reads zero in the first served slot");

    wait_slot(1, 35000);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (2) @(posedge cfg_clk);
    u_axil.read_expect(REG_STATUS, {20'd0, 4'(LANES), 4'(MAX_USERS), 4'd0}, 32'h0000_0FF1, "STATUS in core reset");
    u_axil.read_expect(REG_SLOT_COUNT, 0, 32'hFFFF_FFFF, "SLOT_COUNT in core reset");
    u_axil.read_expect(REG_LATE_ESTIMATES, 0, 32'hFFFF_FFFF, "LATE_ESTIMATES in core reset");
    u_axil.read_expect(REG_LATE_FILTER, 0, 32'hFFFF_FFFF, "LATE_FILTER in core reset");
    u_axil.read_expect(REG_DROPPED_SYMBOLS, 0, 32'hFFFF_FFFF, "DROPPED_SYMBOLS in core reset");
    u_axil.read_expect(REG_DROPPED_WEIGHTS, 0, 32'hFFFF_FFFF, "DROPPED_WEIGHTS in core reset");
    u_axil.read_expect(REG_SLOT_BUSY, 0, 32'hFFFF_FFFF, "SLOT_BUSY in core reset");
    u_axil.read_expect(REG_SLOT_BUSY_MAX, 0, 32'hFFFF_FFFF, "SLOT_BUSY_MAX in core reset");
    u_axil.read_expect(REG_CONTROL, 32'd1, 32'hFFFF_FFFF, "CONTROL in core reset");
    check_config(0);

    // first cycle after the reset: an estimate waiting and a chip beat due
    release_cycle = slot_start(1) + (975 * 600) / 16;
    wait_cycle(release_cycle - 2);
    @(negedge core_clk);
    u_chest.offer_users(2, 0, users);
    wait_cycle(release_cycle - 1);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_outputs(3);
    check_counters();
  endtask

  // an access on every port in the first cycle after each reset ends
  task automatic run_first_cycle();
    int users;
    int lead;
    users = users_of(0);
    lead  = 600;
    void'($value$plusargs("first_lead=%d", lead));
    plan_all(3, users);
    est_on_time[0] = 0;
    #1;
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    repeat (4) @(negedge core_clk);
    pulse_resets();
    armed = 1'b1;
    u_chest.offer_users(0, 0, users);
    repeat (8) @(posedge core_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    fork
      u_axil.write_ok(REG_ITERATIONS, 32'd3);
      u_axil.read_expect(REG_ITERATIONS, 32'd8, 32'hFFFF_FFFF, "ITERATIONS beside its write");
    join
    check_first_access();
    u_axil.read_expect(REG_ITERATIONS, 32'd3, 32'hFFFF_FFFF, "ITERATIONS");
    write_config(0, 0, 11);
    u_axil.write_ok(REG_CONTROL, 32'd1);
    @(negedge core_clk);
    u_ant.stray(3'b001);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    start_slots(cycle + longint'(lead), 3);
    wait_outputs(1);
    check_counters();
  endtask

  // DF2 of synchronization slot 0 cut to 351 beats, then slot 1 served as
  // usual. A core reset in slot 2 that ends before its DF2, which is taken
  // but never detected.
  task automatic run_short_field();
    power_on(0, 1'b1);
    plan_all(6, users_of(0));
    u_ant.cut_field = 1;
    start_slots(cycle + 2000, 6);
    wait_slot(2, 27000);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_slot(2, 27200);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_outputs(4);
    check_counters();
  endtask

  // wgt_tready low for 3,000 cycles from the fourth beat of the slot's first packet
  task automatic hold_weights(input int slot);
    longint start_count;
    weight_drop_slot = slot;
    wait_slot(slot, 0);
    start_count = wgt_beats;
    while (wgt_beats < start_count + 3 && cycle < slot_start(slot) + 27000)
      @(posedge core_clk);
    @(negedge core_clk);
    wgt_tready = 1'b0;
    wait_cycle(cycle + 3000);
    wgt_tready = 1'b1;
  endtask

  // wgt_tready low for 3,000 cycles from the fourth beat of slot 1's first packet
  task automatic run_wgt_stall();
    power_on(0, 1'b1);
    plan_all(4, users_of(0));
    start_slots(cycle + 2000, 4);
    hold_weights(1);
    wait_outputs(2);
    if (weights_dropped == 0)
      fail("no weight vector was dropped while wgt_tready was held low");
    check_counters();
  endtask

  // COMMIT clear for slots 1 and 2, set again for slot 3
  task automatic run_idle_parity();
    longint accepted;
    power_on(0, 1'b1);
    plan_all(6, users_of(0));
    start_slots(cycle + 2000, 6);
    wait_slot(0, 100);
    read_status_bit(1, 1'b1, "synchronizing");
    wait_slot(1, -3000);
    u_axil.write_ok(REG_CONTROL, 32'd0);
    wait_slot(1, 0);
    accepted = chest_accepted;
    wait_slot(1, 100);
    read_status_bit(0, 1'b0, "running");
    wait_slot(3, -3000);
    if (chest_accepted != accepted)
      fail($sformatf("%0d estimates taken in idle slots 1 and 2", chest_accepted - accepted));
    u_axil.write_ok(REG_CONTROL, 32'd1);
    wait_slot(3, 100);
    read_status_bit(1, 1'b1, "synchronizing");
    wait_slot(4, 100);
    read_status_bit(0, 1'b1, "running");
    wait_outputs(4);
    check_counters();
  endtask

  initial begin
    int max_errors;
    test     = "workload";
    case_dir = "";
    void'($value$plusargs("test=%s", test));
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    case_dir = {case_dir, "/", test};
    if ($value$plusargs("max_errors=%d", max_errors))
      error_limit = max_errors;
    load_case();
    case (test)
      "workload":    run_workload();
      "fields":      run_fields();
      "fullscale":   run_fullscale();
      "zero_user":   run_zero_user();
      "late":        run_late();
      "stall_hang":  run_stall_hang();
      "df1_stall":   run_df1_stall();
      "fewer_users": run_fewer_users();
      "held_idle":     run_held_idle();
      "missing_field": run_missing_field();
      "late_last":     run_late_last();
      "cfg_reset":   run_cfg_reset();
      "core_reset":  run_core_reset();
      "first_cycle": run_first_cycle();
      "wgt_stall":   run_wgt_stall();
      "idle_parity": run_idle_parity();
      "short_field": run_short_field();
      default:       fail($sformatf("unknown test %s", test));
    endcase
    pass();
  end

  // ===========================================================================
  // Watchdog
  // ===========================================================================

  initial begin
    longint limit;
    limit = 7 * longint'(SLOT_CYCLES);
    void'($value$plusargs("watchdog=%d", limit));
    wait_cycle(limit);
    fail($sformatf("watchdog: run %s still going after %0d cycles", test, limit));
    pass();
  end

endmodule
