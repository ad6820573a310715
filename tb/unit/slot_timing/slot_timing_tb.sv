// -----------------------------------------------------------------------------
// slot_timing_tb.sv       Sequencer and antenna port under slot timing
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module slot_timing_tb;

  import bfjd_pkg::*;

  localparam int LANES     = 3;
  localparam int SLOT      = 52650;
  localparam int LEAD      = 650;
  localparam int DF2_CHIP  = 496;
  localparam int DF2_START = (975 * DF2_CHIP) / 16;
  localparam int SETTLE    = 12000;
  localparam int MAX_SLOTS = 80;

  // Stub task lengths
  localparam int USER_CYCLES     = 3000;
  localparam int FILTER_CYCLES   = 9000;
  localparam int GRAM_CYCLES     = 2000;
  localparam int CHOLESKY_CYCLES = 2000;
  localparam int SOLVE_CYCLES    = 1500;

  // ===========================================================================
  // Clock, reset and edge count
  // ===========================================================================

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #6.41 clk = !clk;

  // Read in a posedge process, cycle is the number of that edge
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ===========================================================================
  // Configuration and COMMIT, changed only at planned edges
  // ===========================================================================

  logic         commit = 1'b0;
  slot_config_t cfg    = '0;
  logic [7:0]   noise_variance;
  logic [7:0]   detector_noise;
  bit           commit_plan [int];

  assign noise_variance = 8'd0;

  always @(posedge clk) begin
    cfg               <= '0;
    cfg.users         <= 4'd6;
    cfg.iterations    <= 4'd8;
    cfg.beam_shift    <= 32'h8888_8888;
    cfg.channel_shift <= 5'd4;
    if (commit_plan.exists(cycle)) begin
      commit <= commit_plan[cycle];
      commit_plan.delete(cycle);
    end
  end

  // ===========================================================================
  // Antenna beats, planned by sampling edge
  // ===========================================================================

  logic         ant_tvalid = 1'b0;
  logic [159:0] ant_tdata  = '0;
  logic [2:0]   ant_tuser  = '0;
  int           ant_slot   = 0;
  int           beat_plan [int];

  // Entry value: slot number times 8 plus tuser
  always @(posedge clk) begin
    ant_tvalid <= 1'b0;
    ant_tuser  <= 3'b000;
    if (beat_plan.exists(cycle + 1)) begin
      ant_tvalid <= 1'b1;
      ant_tuser  <= 3'(beat_plan[cycle + 1]);
      ant_slot   <= beat_plan[cycle + 1] / 8;
      ant_tdata  <= {5{32'(cycle + 1)}};
      beat_plan.delete(cycle + 1);
    end
  end

  // ===========================================================================
  // Antenna port and sequencer
  // ===========================================================================

  logic         slot_start;
  logic         df2_start;
  logic         start_parity;
  logic         chip_valid;
  logic [159:0] chip_data;
  logic [8:0]   chip_index;
  logic         chip_field;
  logic         field_end;
  logic         chip_enable;
  logic         slot_enable;

  logic [3:0]   max_users;
  slot_config_t slot_cfg;
  slot_config_t detector_cfg;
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

  // Tie-offs
  assign combiner_loading   = 1'b0;
  assign user_updated       = 8'hFF;
  assign weights_dropped    = 1'b0;
  assign user_wgt_req       = '0;
  assign combiner_wgt_req   = '0;
  assign user_cov_req       = '0;
  assign filter_cov_req     = '0;
  assign gram_cov_req       = '0;
  assign filter_chol_req    = '0;
  assign gram_chol_req      = '0;
  assign cholesky_chol_req  = '0;
  assign solve_chol_req     = '0;
  assign gram_spare_req     = '0;
  assign cholesky_spare_req = '0;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      user_ops[i]     = '0;
      filter_ops[i]   = '0;
      gram_ops[i]     = '0;
      cholesky_ops[i] = '0;
      solve_ops[i]    = '0;
      filter_taps[i]  = '0;
      gram_taps[i]    = '0;
    end
  end

  // Ports are joined by name, so slot_enable and the noise-variance pair
  // connect only in the revisions that have them.
  ant_rx u_ant_rx (
    .enable      (chip_enable),
    .slot_parity (start_parity),
    .*
  );

  sequencer #(
    .LANES (LANES)
  ) dut (
    .*
  );

  // ===========================================================================
  // Task stubs
  // ===========================================================================

  int         user_starts_total;
  int         filter_starts_total;
  int         gram_starts_total;
  int         cholesky_starts_total;
  int         solve_starts_total;
  logic [8:0] unused_drop [4];

  task_stub u_user (
    .clk (clk), .rst_n (rst_n), .start (user_start), .abort (user_abort), .duration (USER_CYCLES), .abort_delay (0),
    .drop_count (9'd0), .busy (user_busy), .done (user_done), .dropped (unused_drop[0]), .starts (user_starts_total)
  );

  task_stub u_filter (
    .clk (clk), .rst_n (rst_n), .start (filter_start), .abort (1'b0), .duration (FILTER_CYCLES), .abort_delay (0),
    .drop_count (9'd0), .busy (filter_busy), .done (filter_done), .dropped (unused_drop[1]), .starts (filter_starts_total)
  );

  task_stub u_gram (
    .clk (clk), .rst_n (rst_n), .start (gram_start), .abort (1'b0), .duration (GRAM_CYCLES), .abort_delay (0),
    .drop_count (9'd0), .busy (gram_busy), .done (gram_done), .dropped (unused_drop[2]), .starts (gram_starts_total)
  );

  task_stub u_cholesky (
    .clk (clk), .rst_n (rst_n), .start (cholesky_start), .abort (1'b0), .duration (CHOLESKY_CYCLES), .abort_delay (0),
    .drop_count (9'd0), .busy (cholesky_busy), .done (cholesky_done), .dropped (unused_drop[3]), .starts (cholesky_starts_total)
  );

  task_stub u_solve (
    .clk (clk), .rst_n (rst_n), .start (solve_start), .abort (solve_abort), .duration (SOLVE_CYCLES), .abort_delay (0),
    .drop_count (9'd0), .busy (solve_busy), .done (solve_done), .dropped (symbols_dropped), .starts (solve_starts_total)
  );

  // ===========================================================================
  // Slot records
  // ===========================================================================

  // Slots are numbered over the whole run. A field is 0 (DF1) or 1 (DF2),
  // and every time is the number of a core_clk edge.
  int slot_total = 0;
  int case_first = 0;

  int slot_edge      [MAX_SLOTS];
  int next_edge      [MAX_SLOTS][2];
  int filter_edge    [MAX_SLOTS][2];
  int chips          [MAX_SLOTS][2];
  int solve_cycles   [MAX_SLOTS][2];
  int flag_cycles    [MAX_SLOTS][2];
  int user_starts    [MAX_SLOTS];
  int count_before   [MAX_SLOTS];
  int count_after    [MAX_SLOTS];
  int running_at     [MAX_SLOTS];
  int sync_at        [MAX_SLOTS];
  int discard_at     [MAX_SLOTS];
  int running_cycles [MAX_SLOTS];

  initial begin
    for (int s = 0; s < MAX_SLOTS; s++) begin
      slot_edge[s]      = -1;
      user_starts[s]    = 0;
      count_before[s]   = -1;
      count_after[s]    = -1;
      running_at[s]     = -1;
      sync_at[s]        = -1;
      discard_at[s]     = -1;
      running_cycles[s] = 0;
      for (int f = 0; f < 2; f++) begin
        next_edge[s][f]    = -1;
        filter_edge[s][f]  = -1;
        chips[s][f]        = 0;
        solve_cycles[s][f] = 0;
        flag_cycles[s][f]  = 0;
      end
    end
  end

  // ===========================================================================
  // Monitors
  // ===========================================================================

  int   current_slot = 0;
  int   field_slot   [2];
  int   filter_slot  [2];
  int   status_edge  = -1;
  int   late_seen    = 0;
  int   late_edges   [$];
  int   late_values  [$];
  logic go_field     = 1'b0;

  // Chips and markers reach the sequencer two edges after the port samples
  // them, so a chip is counted in the slot whose DF1 was sampled last. The
  // field of a filter is the sequencer's choice in the cycle before its start.
  always @(posedge clk) begin
    int field;
    if (rst_n) begin
      if (ant_tvalid && ant_tuser[0]) begin
        field_slot[ant_tuser[1]] = ant_slot;
        if (!ant_tuser[1]) begin
          current_slot           = ant_slot;
          count_before[ant_slot] = int'(slot_count);
          status_edge            = cycle + 6;
        end
      end
      if (chip_valid) begin
        chips[current_slot][chip_field] += 1;
      end
      if (user_start) begin
        user_starts[current_slot] += 1;
      end
      if (filter_start) begin
        field                                 = int'(go_field);
        filter_edge[field_slot[field]][field] = cycle - 1;
        filter_slot[field]                    = field_slot[field];
      end
      go_field = dut.filter_go_field;
      if (solve_busy) begin
        solve_cycles[filter_slot[solve_field]][solve_field] += 1;
        if (solve_flag) begin
          flag_cycles[filter_slot[solve_field]][solve_field] += 1;
        end
      end

      // Slot status after its mode is set
      if (cycle == status_edge) begin
        running_at[current_slot]  = int'(running);
        sync_at[current_slot]     = int'(synchronizing);
        discard_at[current_slot]  = int'(estimates_discard);
        count_after[current_slot] = int'(slot_count);
      end
      if (status_edge >= 0 && cycle >= status_edge && running) begin
        running_cycles[current_slot] += 1;
      end
    end

    // LATE_FILTER as set at each edge
    if (int'(late_filter) != late_seen) begin
      late_seen = int'(late_filter);
      late_edges.push_back(cycle - 1);
      late_values.push_back(late_seen);
    end
  end

  function automatic int late_after(input int target);
    int value;
    value = 0;
    for (int i = 0; i < late_edges.size(); i++) begin
      if (late_edges[i] <= target) begin
        value = late_values[i];
      end
    end
    return value;
  endfunction

  // ===========================================================================
  // Planning
  // ===========================================================================

  int collisions = 0;

  // Returns after the edge has passed and its assignments have settled
  task automatic wait_after(input int target);
    while (cycle <= target) begin
      @(posedge clk);
      #1;
    end
  endtask

  task automatic add_slot(output int slot, input int start);
    slot = slot_total;
    slot_total++;
    if (slot_total > MAX_SLOTS) begin
      $display("BENCH FAIL more than %0d slots", MAX_SLOTS);
      $finish;
    end
    slot_edge[slot] = start;
    if (slot > case_first) begin
      next_edge[slot - 1][1] = start;
    end
  endtask

  // Beat j at the chip rate
  task automatic add_field(input int slot, input int field, input int first, input int beats);
    int at;
    for (int j = 0; j < beats; j++) begin
      at = first + (975 * (field * DF2_CHIP + j)) / 16 - field * DF2_START;
      if (beat_plan.exists(at) || at <= cycle + 1) begin
        collisions++;
      end
      beat_plan[at] = slot * 8 + (slot % 2) * 4 + field * 2 + ((j == 0) ? 1 : 0);
    end
    if (field == 1) begin
      next_edge[slot][0] = first;
    end
  endtask

  task automatic add_nominal_slot(output int slot, input int start);
    add_slot(slot, start);
    add_field(slot, 0, start, FIELD_CHIPS);
    add_field(slot, 1, start + DF2_START, FIELD_CHIPS);
  endtask

  // Filter start of a field, or -1 if it has not started by the limit
  task automatic wait_filter(input int slot, input int field, input int limit, output int start);
    while (filter_edge[slot][field] < 0 && cycle <= limit) begin
      @(posedge clk);
      #1;
    end
    start = filter_edge[slot][field];
  endtask

  // Core reset, then the case's first DF1 edge in start
  task automatic start_case(output int start);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    beat_plan.delete();
    commit_plan.delete();
    commit_plan[cycle] = 1'b0;
    case_first  = slot_total;
    status_edge = -1;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    start = cycle + 700;
  endtask

  // Synchronization slot and first served slot, both nominal
  task automatic prologue(output int start);
    int slot;
    start_case(start);
    commit_plan[start - 300] = 1'b1;
    add_nominal_slot(slot, start);
    start += SLOT;
    add_nominal_slot(slot, start);
    start += SLOT;
  endtask

  // ===========================================================================
  // Checks, queued by the cases and reported at the end of the run
  // ===========================================================================

  // Arguments by kind:
  //   field   field number, late wanted, first served slot
  //   sync    DF1 chips, DF2 chips (-1 is not checked)
  //   total   LATE_FILTER wanted, edge at which it is read
  localparam int CHECK_FIELD  = 0;
  localparam int CHECK_SYNC   = 1;
  localparam int CHECK_IDLE   = 2;
  localparam int CHECK_SERVED = 3;
  localparam int CHECK_TOTAL  = 4;

  string check_label  [$];
  int    check_kind   [$];
  int    check_slot   [$];
  int    check_case   [$];
  int    check_first  [$];
  int    check_second [$];
  int    check_third  [$];

  task automatic plan_check(input string label, input int kind, input int slot, input int first, input int second,
                            input int third);
    check_label.push_back(label);
    check_kind.push_back(kind);
    check_slot.push_back(slot);
    check_case.push_back(case_first);
    check_first.push_back(first);
    check_second.push_back(second);
    check_third.push_back(third);
  endtask

  // Slot 0 synchronizes and slot 1 is the first served, so both its fields
  // are flagged.
  task automatic plan_prologue(input string label);
    plan_check(label, CHECK_SYNC, case_first, FIELD_CHIPS, FIELD_CHIPS, 0);
    plan_check(label, CHECK_SERVED, case_first + 1, 0, 0, 0);
    plan_check(label, CHECK_FIELD, case_first + 1, 0, 0, 1);
    plan_check(label, CHECK_FIELD, case_first + 1, 1, 0, 1);
  endtask

  task automatic plan_served(input string label, input int slot, input bit late1, input bit late2);
    plan_check(label, CHECK_SERVED, slot, 0, 0, 0);
    plan_check(label, CHECK_FIELD, slot, 0, int'(late1), 0);
    plan_check(label, CHECK_FIELD, slot, 1, int'(late2), 0);
  endtask

  int failures = 0;
  int lines    = 0;

  function automatic string timing_text(input bit late);
    if (late) begin
      return "late";
    end
    return "on time";
  endfunction

  function automatic string flag_text(input int slot, input int field);
    if (solve_cycles[slot][field] == 0) begin
      return "none (no solve)";
    end
    if (flag_cycles[slot][field] == solve_cycles[slot][field]) begin
      return "1";
    end
    if (flag_cycles[slot][field] == 0) begin
      return "0";
    end
    return $sformatf("mixed (%0d of %0d)", flag_cycles[slot][field], solve_cycles[slot][field]);
  endfunction

  task automatic report(input string text, input bit ok);
    lines++;
    if (ok) begin
      $display("%s: pass", text);
    end else begin
      failures++;
      $display("%s: FAIL", text);
    end
  endtask

  // A field's filter against the next field's first beat. The beats must
  // fall on the side of the lead that the case wants, and flag and count
  // must follow the rule.
  task automatic report_field(input string prefix, input int slot, input int field, input bit late, input bit first_served);
    int    start;
    int    next;
    int    base;
    int    count;
    int    added;
    bit    rule;
    bit    ok;
    string expected_flag;
    string names [2];
    string text;
    names[0] = "DF1";
    names[1] = "DF2";
    start    = filter_edge[slot][field];
    next     = next_edge[slot][field];
    base     = slot_edge[slot];
    if (start < 0 || next < 0) begin
      report($sformatf("%s %s: filter start edge %0d, next first beat edge %0d, chips %0d", prefix, names[field], start,
                       next, chips[slot][field]), 1'b0);
      return;
    end

    // LATE_FILTER moves at the start, or an edge after the marker of the beat
    rule          = (next < start + LEAD);
    count         = late_after((start > next + 2) ? start : next + 2);
    added         = count - late_after(((start < next + 2) ? start : next + 2) - 1);
    expected_flag = (late || first_served) ? "1" : "0";
    ok            = (rule == late) && (added == int'(late)) && (flag_text(slot, field) == expected_flag) &&
                    (chips[slot][field] == FIELD_CHIPS);

    text = $sformatf("%s %s: filter start T+%0d, next %s T+%0d (lead %0d, %s)", prefix, names[field], start - base,
                     names[1 - field], next - base, next - start, timing_text(rule));
    if (rule != late) begin
      text = {text, $sformatf(" where the case wants %s", timing_text(late))};
    end
    text = {text, $sformatf(", LATE_FILTER %0d (+%0d), flag %s, chips %0d", count, added, flag_text(slot, field),
                            chips[slot][field])};
    report(text, ok);
  endtask

  task automatic report_sync(input string prefix, input int slot, input int df1_chips, input int df2_chips);
    bit ok;
    ok = (running_at[slot] == 1) && (sync_at[slot] == 1) && (discard_at[slot] == 1) &&
         (count_after[slot] == count_before[slot] + 1) && (user_starts[slot] == 0) &&
         (df1_chips < 0 || chips[slot][0] == df1_chips) && (df2_chips < 0 || chips[slot][1] == df2_chips);
    report($sformatf("%s synchronizes: running %0d, synchronizing %0d, discard %0d, slot_count %0d to %0d, user starts %0d, chips %0d and %0d",
                     prefix, running_at[slot], sync_at[slot], discard_at[slot], count_before[slot], count_after[slot],
                     user_starts[slot], chips[slot][0], chips[slot][1]), ok);
  endtask

  task automatic report_idle(input string prefix, input int slot);
    bit ok;
    ok = (running_at[slot] == 0) && (running_cycles[slot] == 0) && (count_after[slot] == count_before[slot]) &&
         (user_starts[slot] == 0) && (chips[slot][0] == 0) && (chips[slot][1] == 0) && (sync_at[slot] == 1);
    report($sformatf("%s idles: running %0d (%0d cycles), synchronizing %0d, slot_count %0d to %0d, user starts %0d, chips %0d and %0d",
                     prefix, running_at[slot], running_cycles[slot], sync_at[slot], count_before[slot], count_after[slot],
                     user_starts[slot], chips[slot][0], chips[slot][1]), ok);
  endtask

  task automatic report_served(input string prefix, input int slot);
    bit ok;
    ok = (running_at[slot] == 1) && (sync_at[slot] == 0) && (count_after[slot] == count_before[slot] + 1) &&
         (user_starts[slot] == 1);
    report($sformatf("%s served: running %0d, synchronizing %0d, slot_count %0d to %0d, user starts %0d", prefix,
                     running_at[slot], sync_at[slot], count_before[slot], count_after[slot], user_starts[slot]), ok);
  endtask

  task automatic report_total(input string label, input int expected, input int edge_read);
    report($sformatf("case %s end: LATE_FILTER %0d, expected %0d", label, late_after(edge_read), expected),
           late_after(edge_read) == expected);
  endtask

  task automatic report_all();
    string prefix;
    for (int i = 0; i < check_kind.size(); i++) begin
      prefix = $sformatf("case %s slot %0d", check_label[i], check_slot[i] - check_case[i]);
      case (check_kind[i])
        CHECK_FIELD:  report_field(prefix, check_slot[i], check_first[i], check_second[i] != 0, check_third[i] != 0);
        CHECK_SYNC:   report_sync(prefix, check_slot[i], check_first[i], check_second[i]);
        CHECK_IDLE:   report_idle(prefix, check_slot[i]);
        CHECK_SERVED: report_served(prefix, check_slot[i]);
        default:      report_total(check_label[i], check_first[i], check_second[i]);
      endcase
    end
    report($sformatf("bench: beats planned on a taken edge or in the past %0d", collisions), collisions == 0);
  endtask

  // ===========================================================================
  // Cases
  // ===========================================================================

  // Slots 2 onwards alike: DF1 at the chip rate, DF2 from df2_offset at the
  // chip rate, the next DF1 length cycles later.
  // With last_idle, COMMIT is cleared before the DF1 after them.
  task automatic run_slots(input string label, input int slots, input int df2_offset, input int length, input bit late1, input bit late2, input bit last_idle);
    int start;
    int slot;
    prologue(start);
    plan_prologue(label);
    for (int n = 0; n < slots; n++) begin
      add_slot(slot, start);
      add_field(slot, 0, start, FIELD_CHIPS);
      add_field(slot, 1, start + df2_offset, FIELD_CHIPS);
      plan_served(label, slot, late1, late2);
      start += length;
    end
    add_slot(slot, start);
    add_field(slot, 0, start, FIELD_CHIPS);
    if (last_idle) begin
      commit_plan[start - 1] = 1'b0;
      plan_check(label, CHECK_IDLE, slot, 0, 0, 0);
    end
    wait_after(start + SETTLE);
    plan_check(label, CHECK_TOTAL, slot, slots * (int'(late1) + int'(late2)), cycle - 1, 0);
  endtask

  // Next first beat 650, then 649 cycles after the filter start, for DF1's
  // filter through DF2 and for DF2's filter through the next slot. The beats
  // are planned once the start has been seen.
  task automatic run_boundary(input string label);
    int start;
    int filter;
    int slot;
    int margin;
    prologue(start);
    plan_prologue(label);
    for (int pass = 0; pass < 2; pass++) begin
      margin = LEAD - pass;

      // DF1's filter
      add_slot(slot, start);
      add_field(slot, 0, start, FIELD_CHIPS);
      wait_filter(slot, 0, start + 30000, filter);
      if (filter < 0) begin
        filter = start + 21424;
      end
      add_field(slot, 1, filter + margin, FIELD_CHIPS);
      plan_served(label, slot, pass == 1, 1'b0);
      start += SLOT;

      // DF2's filter
      add_nominal_slot(slot, start);
      wait_filter(slot, 1, start + SLOT, filter);
      if (filter < 0) begin
        filter = start + 51649;
      end
      plan_served(label, slot, 1'b0, pass == 1);
      start = filter + margin;
    end
    add_slot(slot, start);
    add_field(slot, 0, start, FIELD_CHIPS);
    wait_after(start + SETTLE);
    plan_check(label, CHECK_TOTAL, slot, 2, cycle - 1, 0);
  endtask

  // COMMIT cleared at T + 2, T + 1, T and T - 1 of four slots, and set again
  // at T + 200 of each
  task automatic run_commit(input string label);
    int start;
    int slot;
    prologue(start);
    plan_prologue(label);

    add_nominal_slot(slot, start);
    commit_plan[start + 2]   = 1'b0;
    commit_plan[start + 200] = 1'b1;
    plan_served({label, " T+2"}, slot, 1'b0, 1'b0);
    start += SLOT;

    add_nominal_slot(slot, start);
    commit_plan[start + 1]   = 1'b0;
    commit_plan[start + 200] = 1'b1;
    plan_served({label, " T+1"}, slot, 1'b0, 1'b0);
    start += SLOT;

    add_nominal_slot(slot, start);
    plan_served(label, slot, 1'b0, 1'b0);
    start += SLOT;

    add_nominal_slot(slot, start);
    commit_plan[start]       = 1'b0;
    commit_plan[start + 200] = 1'b1;
    plan_check({label, " T"}, CHECK_IDLE, slot, 0, 0, 0);
    start += SLOT;

    add_nominal_slot(slot, start);
    commit_plan[start - 1]   = 1'b0;
    commit_plan[start + 200] = 1'b1;
    plan_check({label, " T-1"}, CHECK_IDLE, slot, 0, 0, 0);
    start += SLOT;

    add_slot(slot, start);
    add_field(slot, 0, start, FIELD_CHIPS);
    plan_check(label, CHECK_SYNC, slot, -1, -1, 0);
    wait_after(start + 100);
    plan_check(label, CHECK_TOTAL, slot, 0, cycle - 1, 0);
  endtask

  // Idle slot, synchronization slot whose DF2 stops after some beats with
  // COMMIT cleared in it, idle slot at the chip-rate place, synchronization
  task automatic run_cut(input string label, input int beats, input int clear_offset);
    int start;
    int slot;
    start_case(start);
    add_nominal_slot(slot, start);
    commit_plan[start + 200] = 1'b1;
    plan_check(label, CHECK_IDLE, slot, 0, 0, 0);
    start += SLOT;

    add_slot(slot, start);
    add_field(slot, 0, start, FIELD_CHIPS);
    add_field(slot, 1, start + DF2_START, beats);
    commit_plan[start + clear_offset] = 1'b0;
    plan_check(label, CHECK_SYNC, slot, FIELD_CHIPS, beats, 0);
    start += SLOT;

    add_nominal_slot(slot, start);
    commit_plan[start + 200] = 1'b1;
    plan_check(label, CHECK_IDLE, slot, 0, 0, 0);
    start += SLOT;

    add_slot(slot, start);
    add_field(slot, 0, start, FIELD_CHIPS);
    plan_check(label, CHECK_SYNC, slot, -1, -1, 0);
    wait_after(start + 100);
    plan_check(label, CHECK_TOTAL, slot, 0, cycle - 1, 0);
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  // Case 4 is nominal traffic, a to e test the matched-filter lead, and the
  // last slot of case a meets a DF1 that is not taken.
  string lead_label     [6] = '{"4",       "a",       "b",       "c",       "d",       "e"};
  int    lead_slots     [6] = '{3,         3,         1,         1,         1,         1};
  int    lead_df2       [6] = '{DF2_START, DF2_START, 21689,     DF2_START, 47793 - 21389, 52560 - 21389};
  int    lead_length    [6] = '{SLOT,      51726,     SLOT,      51914,     48000,     60000};
  bit    lead_late1     [6] = '{0,         0,         1,         0,         0,         0};
  bit    lead_late2     [6] = '{0,         1,         0,         1,         1,         0};
  bit    lead_last_idle [6] = '{0,         1,         0,         0,         0,         0};

  // Case 3: DF2 beats of the synchronization slot and COMMIT clear offset
  string cut_label      [3] = '{"3 N=1", "3 N=176", "3 N=351"};
  int    cut_beats      [3] = '{1,       176,       351};
  int    cut_clear      [3] = '{1000,    45000,     1000};

  initial begin
    for (int c = 0; c < 6; c++) begin
      run_slots(lead_label[c], lead_slots[c], lead_df2[c], lead_length[c], lead_late1[c], lead_late2[c],
                lead_last_idle[c]);
    end
    run_boundary("f");
    run_commit("2");
    for (int c = 0; c < 3; c++) begin
      run_cut(cut_label[c], cut_beats[c], cut_clear[c]);
    end

    report_all();
    $display("CHECKS %0d, FAILED %0d, EDGES %0d", lines, failures, cycle);
    if (failures == 0 && lines > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #40_000_000;
    $display("BENCH FAIL watchdog at edge %0d", cycle);
    $finish;
  end

endmodule
