// -----------------------------------------------------------------------------
// task_filter.sv          Matched filter of one data field into u_chol
// -----------------------------------------------------------------------------

module task_filter
  import bfjd_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  output logic         busy,
  output logic         done,
  input  slot_config_t cfg,

  // shared lanes
  output lane_op_t     lane_op     [LANES],
  output tap_load_t    lane_taps   [LANES],
  input  lane_result_t lane_result [LANES],

  // effective channels and matched-filter words
  output mem_req_t     cov_req,
  input  logic [31:0]  cov_rdata,
  output mem_req_t     chol_req,
  input  logic [31:0]  chol_rdata,

  // data-field reads by logical address
  output logic         df_read_valid,
  output logic [10:0]  df_read_address,
  input  logic         df_read_ready,
  input  logic [31:0]  df_read_data
);

  // read data of df_buffer arrives this many cycles after acceptance
  localparam int DF_READ_LATENCY = MEM_READ_LATENCY + 4;

  // A retired bank is reloaded only after the code unit has formed the
  // composite of its last operation. That operation reaches the lane
  // DF_READ_LATENCY + 1 cycles after acceptance, and the first word (the
  // code) is written MEM_READ_LATENCY + 3 cycles after the wait ends.
  localparam int FREE_DELAY = DF_READ_LATENCY + CODE_LATENCY - MEM_READ_LATENCY - 2;

  // A tap word reaches the lane MEM_READ_LATENCY + 2 cycles after its read,
  // an operation DF_READ_LATENCY + 2 cycles after the bank is seen ready at
  // the earliest. One cycle spare.
  localparam int READY_AHEAD = DF_READ_LATENCY - MEM_READ_LATENCY;

  localparam int LANE_BITS   = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int GROUP       = 8;
  localparam int SPREAD      = 16;
  localparam int LAST_SYMBOL = SYMBOLS - 1;
  localparam int LAST_PAIR   = BEAMS / 2 - 1;
  localparam int LAST_GROUP  = (SYMBOLS - 1) / GROUP;
  localparam int SHORT_TAP   = FIELD_CHIPS - 1 - SPREAD * LAST_SYMBOL;

  // ===========================================================================
  // Task control
  // ===========================================================================

  logic [3:0] users;
  logic [2:0] batches;
  logic       issue_active;
  logic       finishing;

  assign users   = cfg.users;
  assign batches = 3'((int'(users) + LANES - 1) / LANES);

  // ===========================================================================
  // Pass counters: pair, group, user batch, symbol, beam, tap
  // ===========================================================================

  logic [1:0] pair;
  logic [1:0] group;
  logic [2:0] batch;
  logic [4:0] symbol;
  logic       beam;
  logic [4:0] tap;

  logic [4:0] group_first;
  logic [4:0] group_start;
  logic [4:0] group_end;
  logic [4:0] symbol_next;
  logic [4:0] tap_last;
  logic       last_pass;
  logic       next_same_taps;
  logic [1:0] next_pair;
  logic [2:0] next_batch;

  // The last group takes the short last symbol second, so that every pass
  // starts and ends on 31-tap symbols, long enough to reload a bank behind.
  assign group_first = 5'(GROUP) * 5'(group);
  assign group_start = group_first;
  assign group_end   = (group == 2'(LAST_GROUP)) ? 5'(LAST_SYMBOL - 1) : group_first + 5'(GROUP - 1);

  always_comb begin
    if (group != 2'(LAST_GROUP)) begin
      symbol_next = symbol + 5'd1;
    end else if (symbol == group_first) begin
      symbol_next = 5'(LAST_SYMBOL);
    end else if (symbol == 5'(LAST_SYMBOL)) begin
      symbol_next = group_first + 5'd1;
    end else begin
      symbol_next = symbol + 5'd1;
    end
  end
  assign tap_last    = (symbol == 5'(LAST_SYMBOL)) ? 5'(SHORT_TAP) : 5'(COMPOSITE - 1);
  assign last_pass   = (pair == 2'(LAST_PAIR)) && (group == 2'(LAST_GROUP)) && (batch == batches - 3'd1);

  // the pass after this one, and whether it keeps this pass's taps
  always_comb begin
    next_pair  = pair;
    next_batch = batch + 3'd1;
    if (batch == batches - 3'd1) begin
      next_batch = '0;
      if (group == 2'(LAST_GROUP)) begin
        next_pair = pair + 2'd1;
      end
    end
  end

  assign next_same_taps = (next_pair == pair) && (next_batch == batch);

  // ===========================================================================
  // Code unit banks
  // ===========================================================================

  // Bank 0 holds the taps of beam 2p and bank 1 those of beam 2p + 1 for the
  // current user batch. A bank retires after its last operation of a pass and
  // is reloaded for the next pass while the other bank finishes the pass.

  logic       bank_ready   [2];
  logic       bank_pending [2];
  logic [3:0] bank_wait    [2];
  logic [1:0] bank_pair    [2];
  logic [2:0] bank_batch   [2];
  logic       bank_retire  [2];
  logic       load_early   [2];
  logic       load_taken   [2];

  // ===========================================================================
  // Request register
  // ===========================================================================

  typedef struct packed {
    logic             first;
    logic             last;
    logic             bank;
    logic [4:0]       tap;
    logic [4:0]       symbol;
    logic [1:0]       batch;
    logic             first_pair;
    logic [LANES-1:0] lanes;
  } request_t;

  request_t         request;
  logic             request_retire;
  logic [1:0]       request_next_pair;
  logic [2:0]       request_next_batch;
  logic             request_take;
  logic             request_room;
  logic             request_next;
  logic [LANES-1:0] batch_lanes;

  for (genvar i = 0; i < LANES; i++) begin : g_batch_lane
    assign batch_lanes[i] = (int'(batch) * LANES + i) < int'(users);
  end

  assign request_take = df_read_valid && df_read_ready;
  assign request_room = !df_read_valid || df_read_ready;
  assign request_next = issue_active && request_room && bank_ready[beam] && !bank_retire[beam];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      df_read_valid <= 1'b0;
    end else if (request_room) begin
      df_read_valid <= request_next;
    end
  end

  always_ff @(posedge clk) begin
    if (request_next) begin
      df_read_address    <= {{symbol, 4'b0000} + {4'b0000, tap}, pair};
      request.first      <= !beam && (tap == '0);
      request.last       <= beam && (tap == tap_last);
      request.bank       <= beam;
      request.tap        <= tap;
      request.symbol     <= symbol;
      request.batch      <= batch[1:0];
      request.first_pair <= (pair == '0);
      request.lanes      <= batch_lanes;
      request_retire     <= (symbol == group_end) && (tap == tap_last) && !last_pass && !next_same_taps;
      request_next_pair  <= next_pair;
      request_next_batch <= next_batch;
    end
  end

  // ===========================================================================
  // Issue sequence
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      pair         <= '0;
      group        <= '0;
      batch        <= '0;
      symbol       <= '0;
      beam         <= 1'b0;
      tap          <= '0;
    end else if (start && !busy) begin
      issue_active <= (users != '0);
      pair         <= '0;
      group        <= '0;
      batch        <= '0;
      symbol       <= '0;
      beam         <= 1'b0;
      tap          <= '0;
    end else if (request_next) begin
      if (tap != tap_last) begin
        tap <= tap + 5'd1;
      end else if (!beam) begin
        tap  <= '0;
        beam <= 1'b1;
      end else if (symbol != group_end) begin
        tap    <= '0;
        beam   <= 1'b0;
        symbol <= symbol_next;
      end else begin
        tap    <= '0;
        beam   <= 1'b0;
        symbol <= group_start;
        if (batch != batches - 3'd1) begin
          batch <= batch + 3'd1;
        end else begin
          batch <= '0;
          if (group != 2'(LAST_GROUP)) begin
            group  <= group + 2'd1;
            symbol <= group_first + 5'(GROUP);
          end else begin
            group  <= '0;
            symbol <= '0;
            pair   <= pair + 2'd1;
            if (pair == 2'(LAST_PAIR)) begin
              issue_active <= 1'b0;
            end
          end
        end
      end
    end
  end

  // a bank retires when the last request that uses it is accepted
  for (genvar x = 0; x < 2; x++) begin : g_retire
    assign bank_retire[x] = request_take && request_retire && (request.bank == 1'(x));
  end

  // the taps of the pass that follows a retirement
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int x = 0; x < 2; x++) begin
        bank_ready[x]   <= 1'b0;
        bank_pending[x] <= 1'b0;
        bank_wait[x]    <= '0;
        bank_pair[x]    <= '0;
        bank_batch[x]   <= '0;
      end
    end else if (start && !busy) begin
      for (int x = 0; x < 2; x++) begin
        bank_ready[x]   <= 1'b0;
        bank_pending[x] <= (users != '0);
        bank_wait[x]    <= '0;
        bank_pair[x]    <= '0;
        bank_batch[x]   <= '0;
      end
    end else begin
      for (int x = 0; x < 2; x++) begin
        if (bank_retire[x]) begin
          bank_ready[x]   <= 1'b0;
          bank_pending[x] <= 1'b1;
          bank_wait[x]    <= 4'(FREE_DELAY);
          bank_pair[x]    <= request_next_pair;
          bank_batch[x]   <= request_next_batch;
        end else begin
          if (bank_wait[x] != '0) begin
            bank_wait[x] <= bank_wait[x] - 4'd1;
          end
          if (load_taken[x]) begin
            bank_pending[x] <= 1'b0;
          end
          if (load_early[x]) begin
            bank_ready[x] <= 1'b1;
          end
        end
      end
    end
  end

  // ===========================================================================
  // Tap loader
  // ===========================================================================

  logic       load_active;
  logic       load_bank;
  logic [1:0] load_pair;
  logic [2:0] load_batch;
  logic [2:0] load_lane;
  logic [2:0] load_word;
  logic [5:0] load_left;
  logic       load_start;
  logic       load_start_bank;
  logic [2:0] start_batch;
  logic [3:0] start_users;
  logic [2:0] load_user;

  assign load_start_bank = !(bank_pending[0] && (bank_wait[0] == '0));
  assign load_start      = !load_active
                           && ((bank_pending[0] && (bank_wait[0] == '0))
                               || (bank_pending[1] && (bank_wait[1] == '0)));
  assign start_batch     = bank_batch[load_start_bank];
  assign start_users     = users - 4'(int'(start_batch) * LANES);
  assign load_user       = 3'(int'(load_batch) * LANES + int'(load_lane));

  // the code words go first, then eight tap words for every lane of the batch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_active <= 1'b0;
      load_bank   <= 1'b0;
      load_pair   <= '0;
      load_batch  <= '0;
      load_lane   <= '0;
      load_word   <= '0;
      load_left   <= '0;
    end else if (load_start) begin
      load_active <= 1'b1;
      load_bank   <= load_start_bank;
      load_pair   <= bank_pair[load_start_bank];
      load_batch  <= start_batch;
      load_lane   <= '0;
      load_word   <= '0;
      load_left   <= (start_users > 4'(LANES)) ? 6'(8 * LANES) : {start_users[2:0], 3'b000};
    end else if (load_active) begin
      load_word   <= load_word + 3'd1;
      load_left   <= load_left - 6'd1;
      load_active <= (load_left != 6'd1);
      if (load_word == 3'd7) begin
        load_lane <= load_lane + 3'd1;
      end
    end
  end

  // A bank is ready READY_AHEAD reads before the end of its load: the tap
  // words still to come reach the lane before the first operation can.
  for (genvar x = 0; x < 2; x++) begin : g_load_early
    assign load_early[x] = load_active && (load_left == 6'(READY_AHEAD)) && (load_bank == 1'(x));
    assign load_taken[x] = load_start && (load_start_bank == 1'(x));
  end

  // u_cov word 64k + 8b + i holds taps 2i and 2i + 1 of user k on beam b
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cov_req <= '0;
    end else if (load_active) begin
      cov_req.en    <= 1'b1;
      cov_req.we    <= 1'b0;
      cov_req.wmask <= 4'h0;
      cov_req.addr  <= {2'b00, load_user, load_pair, load_bank, load_word};
      cov_req.wdata <= '0;
    end else begin
      cov_req <= '0;
    end
  end

  // returning tap words, after the code words of every lane of the batch
  logic       fill_valid [MEM_READ_LATENCY+1];
  logic       fill_code  [MEM_READ_LATENCY+1];
  logic       fill_bank  [MEM_READ_LATENCY+1];
  logic [2:0] fill_lane  [MEM_READ_LATENCY+1];
  logic [2:0] fill_word  [MEM_READ_LATENCY+1];
  logic [2:0] fill_batch [MEM_READ_LATENCY+1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage <= MEM_READ_LATENCY; stage++) begin
        fill_valid[stage] <= 1'b0;
        fill_code[stage]  <= 1'b0;
      end
    end else begin
      fill_valid[0] <= load_start || load_active;
      fill_code[0]  <= load_start;
      for (int stage = 1; stage <= MEM_READ_LATENCY; stage++) begin
        fill_valid[stage] <= fill_valid[stage-1];
        fill_code[stage]  <= fill_code[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    fill_bank[0]  <= load_start ? load_start_bank : load_bank;
    fill_lane[0]  <= load_lane;
    fill_word[0]  <= load_word;
    fill_batch[0] <= load_start ? start_batch : load_batch;
    for (int stage = 1; stage <= MEM_READ_LATENCY; stage++) begin
      fill_bank[stage]  <= fill_bank[stage-1];
      fill_lane[stage]  <= fill_lane[stage-1];
      fill_word[stage]  <= fill_word[stage-1];
      fill_batch[stage] <= fill_batch[stage-1];
    end
  end

  localparam int FILL = MEM_READ_LATENCY;

  for (genvar i = 0; i < LANES; i++) begin : g_taps
    logic [3:0] code_user;

    assign code_user = 4'(int'(fill_batch[FILL]) * LANES + i);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_taps[i] <= '0;
      end else if (fill_valid[FILL] && fill_code[FILL]) begin
        lane_taps[i].load  <= code_user < users;
        lane_taps[i].bank  <= fill_bank[FILL];
        lane_taps[i].index <= 4'd8;
        lane_taps[i].word  <= cfg.codes[32*code_user[2:0] +: 32];
      end else if (fill_valid[FILL] && (fill_lane[FILL] == 3'(i))) begin
        lane_taps[i].load  <= 1'b1;
        lane_taps[i].bank  <= fill_bank[FILL];
        lane_taps[i].index <= {1'b0, fill_word[FILL]};
        lane_taps[i].word  <= cov_rdata;
      end else begin
        lane_taps[i] <= '0;
      end
    end
  end

  // ===========================================================================
  // Operations
  // ===========================================================================

  logic [DF_READ_LATENCY-1:0] line_valid;
  request_t                  line       [DF_READ_LATENCY];
  request_t                  arriving;
  logic                      arriving_valid;
  logic [7:0]                chip_re;
  logic [7:0]                chip_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[DF_READ_LATENCY-2:0], request_take};
    end
  end

  always_ff @(posedge clk) begin
    line[0] <= request;
    for (int stage = 1; stage < DF_READ_LATENCY; stage++) begin
      line[stage] <= line[stage-1];
    end
  end

  assign arriving       = line[DF_READ_LATENCY-1];
  assign arriving_valid = line_valid[DF_READ_LATENCY-1];
  assign chip_re        = arriving.bank ? df_read_data[23:16] : df_read_data[7:0];
  assign chip_im        = arriving.bank ? df_read_data[31:24] : df_read_data[15:8];

  // P = sum over both beams and n of conj(c[n]) Y[16m + n], one accumulator
  for (genvar i = 0; i < LANES; i++) begin : g_op
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_op[i] <= '0;
      end else if (arriving_valid && arriving.lanes[i]) begin
        lane_op[i].valid     <= 1'b1;
        lane_op[i].first     <= arriving.first;
        lane_op[i].last      <= arriving.last;
        lane_op[i].acc       <= 1'b0;
        lane_op[i].conj_a    <= 1'b1;
        lane_op[i].negate    <= 1'b0;
        lane_op[i].a_code    <= 1'b1;
        lane_op[i].b_code    <= 1'b0;
        lane_op[i].scale_a   <= 1'b0;
        lane_op[i].code_bank <= arriving.bank;
        lane_op[i].code_n    <= arriving.tap;
        lane_op[i].a_re      <= '0;
        lane_op[i].a_im      <= '0;
        lane_op[i].b_re      <= 16'($signed(chip_re));
        lane_op[i].b_im      <= 16'($signed(chip_im));
        lane_op[i].tag       <= {arriving.first_pair, arriving.batch, arriving.symbol};
      end else begin
        lane_op[i] <= '0;
      end
    end
  end

  // symbols whose result has not yet left the lanes
  logic [4:0] outstanding;
  logic       result_arrives;
  logic       sum_leaves;

  assign sum_leaves     = arriving_valid && arriving.last;
  assign result_arrives = lane_result[0].valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 5'(sum_leaves) - 5'(result_arrives);
    end
  end

  // ===========================================================================
  // Results: Z = sat16(Z + rnd(P, 8)) in u_chol word 8m + k
  // ===========================================================================

  // rnd(P, 8) is kept as floor(P / 2^8) limited to 18 bits and the rounding
  // bit. Only values inside 16 bits plus a margin change the saturated sum.

  function automatic logic [17:0] limit18(input logic [ACC_BITS-9:0] quotient);
    if (!quotient[ACC_BITS-9] && (quotient[ACC_BITS-9:17] != '0)) begin
      return 18'h1FFFE;
    end else if (quotient[ACC_BITS-9] && (quotient[ACC_BITS-9:17] != '1)) begin
      return 18'h20000;
    end
    return quotient[17:0];
  endfunction

  function automatic logic [15:0] sat16(input logic [18:0] value);
    if (!value[18] && (value[17:15] != 3'b000)) begin
      return 16'h7FFF;
    end else if (value[18] && (value[17:15] != 3'b111)) begin
      return 16'h8001;
    end
    return value[15:0];
  endfunction

  logic [LANES-1:0] held;
  logic [17:0]      held_re    [LANES];
  logic [17:0]      held_im    [LANES];
  logic             held_up_re [LANES];
  logic             held_up_im [LANES];
  logic [17:0]      rounded_re [LANES];
  logic [17:0]      rounded_im [LANES];
  logic [31:0]      new_word   [LANES];
  logic [4:0]       held_symbol;
  logic [1:0]       held_batch;
  logic             held_first_pair;
  logic             held_arrived;
  logic             rounded_arrived;

  always_ff @(posedge clk) begin
    if (result_arrives) begin
      held_symbol     <= lane_result[0].tag[4:0];
      held_batch      <= lane_result[0].tag[6:5];
      held_first_pair <= lane_result[0].tag[7];
    end
    for (int i = 0; i < LANES; i++) begin
      if (lane_result[i].valid) begin
        held_re[i]    <= limit18(lane_result[i].re[ACC_BITS-1:8]);
        held_im[i]    <= limit18(lane_result[i].im[ACC_BITS-1:8]);
        held_up_re[i] <= lane_result[i].re[7];
        held_up_im[i] <= lane_result[i].im[7];
      end
      rounded_re[i] <= held_re[i] + 18'(held_up_re[i]);
      rounded_im[i] <= held_im[i] + 18'(held_up_im[i]);
    end
  end

  // The old words of all held lanes are read first, then the new words are
  // written, so reads and writes never meet on the u_chol port. The first
  // pair starts from zero and writes without reading.

  typedef enum logic [1:0] {
    RMW_IDLE,
    RMW_READ,
    RMW_WRITE
  } rmw_state_t;

  rmw_state_t       rmw_state;
  logic [LANES-1:0] rmw_to_read;
  logic [LANES-1:0] rmw_to_write;
  logic [LANES-1:0] rmw_ready;
  logic [LANE_BITS-1:0] read_lane;
  logic [LANE_BITS-1:0] write_lane;
  logic             read_found;
  logic             write_found;
  logic             back_valid [MEM_READ_LATENCY+1];
  logic [LANE_BITS-1:0] back_lane [MEM_READ_LATENCY+1];
  logic [15:0]      old_re;
  logic [15:0]      old_im;

  always_comb begin
    read_found  = 1'b0;
    read_lane   = '0;
    write_found = 1'b0;
    write_lane  = '0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (rmw_to_read[i]) begin
        read_found = 1'b1;
        read_lane  = LANE_BITS'(i);
      end
      if (rmw_to_write[i] && rmw_ready[i]) begin
        write_found = 1'b1;
        write_lane  = LANE_BITS'(i);
      end
    end
  end

  function automatic logic [8:0] z_address(input logic [4:0] m, input logic [1:0] b,
                                           input logic [LANE_BITS-1:0] i);
    return {m, 3'b000} + 9'(int'(b) * LANES + int'(i));
  endfunction

  assign old_re = chol_rdata[15:0];
  assign old_im = chol_rdata[31:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage <= MEM_READ_LATENCY; stage++) begin
        back_valid[stage] <= 1'b0;
      end
    end else begin
      back_valid[0] <= (rmw_state == RMW_READ) && read_found;
      for (int stage = 1; stage <= MEM_READ_LATENCY; stage++) begin
        back_valid[stage] <= back_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    back_lane[0] <= read_lane;
    for (int stage = 1; stage <= MEM_READ_LATENCY; stage++) begin
      back_lane[stage] <= back_lane[stage-1];
    end
    for (int i = 0; i < LANES; i++) begin
      if (rounded_arrived && held_first_pair) begin
        new_word[i] <= {sat16(19'($signed(rounded_im[i]))), sat16(19'($signed(rounded_re[i])))};
      end else if (back_valid[MEM_READ_LATENCY] && (back_lane[MEM_READ_LATENCY] == LANE_BITS'(i))) begin
        new_word[i] <= {sat16(19'($signed(old_im)) + 19'($signed(rounded_im[i]))),
                        sat16(19'($signed(old_re)) + 19'($signed(rounded_re[i])))};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held            <= '0;
      held_arrived    <= 1'b0;
      rounded_arrived <= 1'b0;
      rmw_state    <= RMW_IDLE;
      rmw_to_read  <= '0;
      rmw_to_write <= '0;
      rmw_ready    <= '0;
      chol_req     <= '0;
    end else begin
      chol_req        <= '0;
      held_arrived    <= result_arrives;
      rounded_arrived <= held_arrived;
      for (int i = 0; i < LANES; i++) begin
        if (lane_result[i].valid) begin
          held[i] <= 1'b1;
        end
      end
      case (rmw_state)
        RMW_IDLE: begin
          if (rounded_arrived) begin
            rmw_to_read  <= held_first_pair ? '0 : held;
            rmw_to_write <= held;
            rmw_ready    <= held_first_pair ? held : '0;
            rmw_state    <= held_first_pair ? RMW_WRITE : RMW_READ;
          end
        end
        RMW_READ: begin
          if (read_found) begin
            chol_req.en             <= 1'b1;
            chol_req.addr           <= {2'b00, z_address(held_symbol, held_batch, read_lane)};
            rmw_to_read[read_lane]  <= 1'b0;
          end else begin
            rmw_state <= RMW_WRITE;
          end
        end
        RMW_WRITE: begin
          if (write_found) begin
            chol_req.en              <= 1'b1;
            chol_req.we              <= 1'b1;
            chol_req.wmask           <= 4'hF;
            chol_req.addr            <= {2'b00, z_address(held_symbol, held_batch, write_lane)};
            chol_req.wdata           <= new_word[write_lane];
            rmw_to_write[write_lane] <= 1'b0;
            held[write_lane]         <= 1'b0;
          end else if (rmw_to_write == '0) begin
            rmw_state <= RMW_IDLE;
          end
        end
        default: begin
          rmw_state <= RMW_IDLE;
        end
      endcase
      if (back_valid[MEM_READ_LATENCY]) begin
        rmw_ready[back_lane[MEM_READ_LATENCY]] <= 1'b1;
      end
    end
  end

  // ===========================================================================
  // Busy and done
  // ===========================================================================

  logic pipeline_empty;

  always_comb begin
    pipeline_empty = !df_read_valid && (outstanding == '0) && (held == '0) && !held_arrived
                     && !rounded_arrived && (rmw_state == RMW_IDLE);
    for (int stage = 0; stage < DF_READ_LATENCY; stage++) begin
      if (line_valid[stage]) begin
        pipeline_empty = 1'b0;
      end
    end
  end

  assign finishing = busy && !issue_active && pipeline_empty && !result_arrives;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= finishing;
      if (start && !busy) begin
        busy <= 1'b1;
      end else if (finishing) begin
        busy <= 1'b0;
      end
    end
  end

endmodule
