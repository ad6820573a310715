// -----------------------------------------------------------------------------
// df_buffer.sv            Data-field buffer in three macros, in-place map
// -----------------------------------------------------------------------------

module df_buffer
  import bfjd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // combiner words, at most one every other cycle
  input  logic        write_valid,
  input  logic [8:0]  write_chip,
  input  logic [1:0]  write_pair,
  input  logic [31:0] write_data,

  // matched filter, logical address L
  input  logic        read_start,
  input  logic        read_valid,
  input  logic [10:0] read_address,
  output logic        read_ready,

  // spare words 1,408 to 1,535
  input  logic        spare_valid,
  input  logic        spare_write,
  input  logic [6:0]  spare_address,
  input  logic [31:0] spare_wdata,
  output logic        spare_ready,

  // read data of either client, MEM_READ_LATENCY + 4 cycles after acceptance
  output logic        read_data_valid,
  output logic        spare_data_valid,
  output logic [31:0] read_data
);

  localparam int          MODULUS      = 1407;
  localparam logic [10:0] LAST_LOGICAL = 11'd1407;
  localparam int          QUEUE_WORDS  = 4;

  // 2^11 h mod 1407, folds the bits above 2^11 back into range
  localparam logic [10:0] FOLD [8] = '{11'd0, 11'd641, 11'd1282, 11'd516,
                                      11'd1157, 11'd391, 11'd1032, 11'd266};

  function automatic logic [10:0] add_mod(input logic [10:0] a, input logic [10:0] b);
    logic [11:0] total;
    total = {1'b0, a} + {1'b0, b};
    return (total >= 12'(MODULUS)) ? 11'(total - 12'(MODULUS)) : total[10:0];
  endfunction

  function automatic logic [10:0] times_four(input logic [10:0] a);
    logic [12:0] total;
    total = {a, 2'b00};
    if (total >= 13'(3 * MODULUS)) begin
      return 11'(total - 13'(3 * MODULUS));
    end else if (total >= 13'(2 * MODULUS)) begin
      return 11'(total - 13'(2 * MODULUS));
    end else if (total >= 13'(MODULUS)) begin
      return 11'(total - 13'(MODULUS));
    end
    return total[10:0];
  endfunction

  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // ===========================================================================
  // Writer: logical order, physical word one step of S further each word
  // ===========================================================================

  logic        write_in_valid;
  logic [10:0] write_in_logical;
  logic [31:0] write_in_data;
  logic [10:0] scale_next;
  logic [10:0] scale_write;
  logic [10:0] write_last;
  logic [10:0] write_physical;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_in_valid <= 1'b0;
    end else begin
      write_in_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_in_logical <= {write_chip, write_pair};
    write_in_data    <= write_data;
  end

  always_comb begin
    if (write_in_logical == '0) begin
      write_physical = '0;
    end else if (write_in_logical == LAST_LOGICAL) begin
      write_physical = LAST_LOGICAL;
    end else begin
      write_physical = add_mod(write_last, scale_write);
    end
  end

  // a new field takes the next S at its first word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_next  <= 11'd1;
      scale_write <= 11'd1;
      write_last  <= '0;
    end else if (write_in_valid) begin
      write_last <= write_physical;
      if (write_in_logical == '0) begin
        scale_write <= scale_next;
        scale_next  <= times_four(scale_next);
      end
    end
  end

  // ===========================================================================
  // Write queue
  // ===========================================================================

  logic [1:0]  queue_macro [QUEUE_WORDS];
  logic [8:0]  queue_word  [QUEUE_WORDS];
  logic [31:0] queue_data  [QUEUE_WORDS];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_take;
  logic        hold;

  always_ff @(posedge clk) begin
    if (write_in_valid) begin
      queue_macro[queue_tail] <= write_physical[10:9];
      queue_word[queue_tail]  <= write_physical[8:0];
      queue_data[queue_tail]  <= write_in_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (write_in_valid) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_take) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(write_in_valid) - 3'(queue_take);
    end
  end

  // A full queue, counting the word entering it, holds both clients off. The
  // empty slot reaches the macros two cycles later, where the oldest word
  // takes its macro, and at most one more word can arrive in between.
  assign hold = (queue_count + 3'(write_in_valid)) >= 3'(QUEUE_WORDS);

  // ===========================================================================
  // Read map table
  // ===========================================================================

  // table_scale[i] = 2^i S mod 1407 of the field being read, built one entry
  // a cycle after read_start while the read port is held off
  logic [10:0] table_scale [11];
  logic [10:0] table_chain;
  logic [3:0]  table_index;
  logic        table_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_busy  <= 1'b0;
      table_index <= '0;
      table_chain <= 11'd1;
      for (int i = 0; i < 11; i++) begin
        table_scale[i] <= 11'((1 << i) % MODULUS);
      end
    end else if (read_start) begin
      table_busy  <= 1'b1;
      table_index <= '0;
      table_chain <= scale_write;
    end else if (table_busy) begin
      table_scale[table_index] <= table_chain;
      table_chain              <= add_mod(table_chain, table_chain);
      table_index              <= table_index + 4'd1;
      table_busy               <= (table_index != 4'd10);
    end
  end

  // ===========================================================================
  // Client ports
  // ===========================================================================

  logic read_take;
  logic spare_take;

  assign read_ready  = running && !table_busy && !hold;
  assign spare_ready = running && !hold && !read_valid;
  assign read_take   = read_valid && read_ready;
  assign spare_take  = spare_valid && spare_ready;

  // ===========================================================================
  // Map stage 1: sum of the table entries selected by the bits of L
  // ===========================================================================

  logic [13:0] map_rows [11];
  logic [13:0] map_sum;
  logic [13:0] map_carry;

  for (genvar i = 0; i < 11; i++) begin : g_map_row
    assign map_rows[i] = read_address[i] ? 14'(table_scale[i]) : 14'd0;
  end

  combiner_tree #(.ROWS(11), .WIDTH(14)) u_map_tree (
    .rows  (map_rows),
    .sum   (map_sum),
    .carry (map_carry)
  );

  logic        slot1_valid;
  logic        slot1_spare;
  logic        slot1_write;
  logic        slot1_last;
  logic [6:0]  slot1_spare_address;
  logic [31:0] slot1_wdata;
  logic [13:0] slot1_sum;
  logic [13:0] slot1_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot1_valid <= 1'b0;
    end else begin
      slot1_valid <= read_take || spare_take;
    end
  end

  always_ff @(posedge clk) begin
    slot1_spare         <= !read_take;
    slot1_write         <= !read_take && spare_write;
    slot1_last          <= read_address == LAST_LOGICAL;
    slot1_spare_address <= spare_address;
    slot1_wdata         <= spare_wdata;
    slot1_sum           <= map_sum;
    slot1_carry         <= map_carry;
  end

  // ===========================================================================
  // Map stage 2: fold the bits above 2^11 back, below 7,035
  // ===========================================================================

  logic        slot2_valid;
  logic        slot2_spare;
  logic        slot2_write;
  logic        slot2_last;
  logic [6:0]  slot2_spare_address;
  logic [31:0] slot2_wdata;
  logic [12:0] slot2_folded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot2_valid <= 1'b0;
    end else begin
      slot2_valid <= slot1_valid;
    end
  end

  always_ff @(posedge clk) begin
    slot2_spare         <= slot1_spare;
    slot2_write         <= slot1_write;
    slot2_last          <= slot1_last;
    slot2_spare_address <= slot1_spare_address;
    slot2_wdata         <= slot1_wdata;
    slot2_folded        <= 13'(FOLD[slot1_sum[13:11]]) + 13'(FOLD[slot1_carry[13:11]])
                           + 13'(slot1_sum[10:0]) + 13'(slot1_carry[10:0]);
  end

  // ===========================================================================
  // Map stage 3: reduce modulo 1407, then arbitration
  // ===========================================================================

  logic [10:0] slot_physical;
  logic [1:0]  slot_macro;
  logic        write_go;

  always_comb begin
    if (slot2_spare) begin
      slot_physical = 11'(DF_WORDS) + 11'(slot2_spare_address);
    end else if (slot2_last) begin
      slot_physical = LAST_LOGICAL;
    end else if (slot2_folded >= 13'(4 * MODULUS)) begin
      slot_physical = 11'(slot2_folded - 13'(4 * MODULUS));
    end else if (slot2_folded >= 13'(3 * MODULUS)) begin
      slot_physical = 11'(slot2_folded - 13'(3 * MODULUS));
    end else if (slot2_folded >= 13'(2 * MODULUS)) begin
      slot_physical = 11'(slot2_folded - 13'(2 * MODULUS));
    end else if (slot2_folded >= 13'(MODULUS)) begin
      slot_physical = 11'(slot2_folded - 13'(MODULUS));
    end else begin
      slot_physical = slot2_folded[10:0];
    end
  end

  assign slot_macro = slot_physical[10:9];

  // the oldest queued word goes unless the slot needs the same macro
  assign write_go   = (queue_count != '0) && (!slot2_valid || (slot_macro != queue_macro[queue_head]));
  assign queue_take = write_go;

  // ===========================================================================
  // Macro requests
  // ===========================================================================

  logic        macro_en    [3];
  logic        macro_we    [3];
  logic [8:0]  macro_addr  [3];
  logic [31:0] macro_wdata [3];
  logic [31:0] macro_rdata [3];

  for (genvar m = 0; m < 3; m++) begin : g_request
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        macro_en[m] <= 1'b0;
        macro_we[m] <= 1'b0;
      end else begin
        macro_en[m] <= (slot2_valid && (slot_macro == 2'(m)))
                       || (write_go && (queue_macro[queue_head] == 2'(m)));
        macro_we[m] <= (slot2_valid && (slot_macro == 2'(m))) ? slot2_write : 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (slot2_valid && (slot_macro == 2'(m))) begin
        macro_addr[m]  <= slot_physical[8:0];
        macro_wdata[m] <= slot2_wdata;
      end else begin
        macro_addr[m]  <= queue_word[queue_head];
        macro_wdata[m] <= queue_data[queue_head];
      end
    end
  end

  sram_512x32 u_df0 (
    .clk   (clk),
    .rst_n (rst_n),
    .en    (macro_en[0]),
    .we    (macro_we[0]),
    .wmask (4'hF),
    .addr  (macro_addr[0]),
    .wdata (macro_wdata[0]),
    .rdata (macro_rdata[0])
  );

  sram_512x32 u_df1 (
    .clk   (clk),
    .rst_n (rst_n),
    .en    (macro_en[1]),
    .we    (macro_we[1]),
    .wmask (4'hF),
    .addr  (macro_addr[1]),
    .wdata (macro_wdata[1]),
    .rdata (macro_rdata[1])
  );

  sram_512x32 u_df2 (
    .clk   (clk),
    .rst_n (rst_n),
    .en    (macro_en[2]),
    .we    (macro_we[2]),
    .wmask (4'hF),
    .addr  (macro_addr[2]),
    .wdata (macro_wdata[2]),
    .rdata (macro_rdata[2])
  );

  // ===========================================================================
  // Read data
  // ===========================================================================

  logic [MEM_READ_LATENCY:0] track_read;
  logic [MEM_READ_LATENCY:0] track_spare;
  logic [1:0]                track_macro [MEM_READ_LATENCY+1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_read  <= '0;
      track_spare <= '0;
    end else begin
      track_read  <= {track_read[MEM_READ_LATENCY-1:0], slot2_valid && !slot2_spare};
      track_spare <= {track_spare[MEM_READ_LATENCY-1:0], slot2_valid && slot2_spare && !slot2_write};
    end
  end

  always_ff @(posedge clk) begin
    track_macro[0] <= slot_macro;
    for (int stage = 1; stage <= MEM_READ_LATENCY; stage++) begin
      track_macro[stage] <= track_macro[stage-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_valid  <= 1'b0;
      spare_data_valid <= 1'b0;
    end else begin
      read_data_valid  <= track_read[MEM_READ_LATENCY];
      spare_data_valid <= track_spare[MEM_READ_LATENCY];
    end
  end

  always_ff @(posedge clk) begin
    if (track_read[MEM_READ_LATENCY] || track_spare[MEM_READ_LATENCY]) begin
      read_data <= macro_rdata[track_macro[MEM_READ_LATENCY]];
    end
  end

endmodule
