// -----------------------------------------------------------------------------
// tb_combiner.sv          Testbench of ant_rx and combiner against the model
// -----------------------------------------------------------------------------

module tb_combiner;
  import bfjd_pkg::*;

  localparam int MAX_RUNS  = 64;
  localparam int MAX_CHIPS = 64;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         enable = 1'b1;
  logic         ant_tvalid = 1'b0;
  logic [159:0] ant_tdata = '0;
  logic [2:0]   ant_tuser = '0;

  logic         slot_start;
  logic         df2_start;
  logic         slot_parity;
  logic         chip_valid;
  logic [159:0] chip_data;
  logic [8:0]   chip_index;
  logic         chip_field;
  logic         field_end;

  logic         load = 1'b0;
  logic [7:0]   select = '0;
  logic [31:0]  beam_shift = '0;
  mem_req_t     wgt_req;
  logic [31:0]  wgt_rdata;
  logic         loading;
  logic         word_valid;
  logic [8:0]   word_chip;
  logic [1:0]   word_pair;
  logic [31:0]  word_data;

  always #6.41 clk = ~clk;

  ant_rx u_ant_rx (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (enable),
    .ant_tvalid  (ant_tvalid),
    .ant_tdata   (ant_tdata),
    .ant_tuser   (ant_tuser),
    .slot_start  (slot_start),
    .df2_start   (df2_start),
    .slot_parity (slot_parity),
    .chip_valid  (chip_valid),
    .chip_data   (chip_data),
    .chip_index  (chip_index),
    .chip_field  (chip_field),
    .field_end   (field_end)
  );

  combiner u_combiner (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (load),
    .select     (select),
    .wgt_req    (wgt_req),
    .wgt_rdata  (wgt_rdata),
    .loading    (loading),
    .chip_valid (chip_valid),
    .chip_data  (chip_data),
    .chip_index (chip_index),
    .beam_shift (beam_shift),
    .word_valid (word_valid),
    .word_chip  (word_chip),
    .word_pair  (word_pair),
    .word_data  (word_data)
  );

  wgt_memory u_wgt (
    .clk   (clk),
    .req   (wgt_req),
    .rdata (wgt_rdata)
  );

  // ===========================================================================
  // Vectors
  // ===========================================================================

  string        data;
  int           runs;
  int           chips;
  logic [31:0]  config_words [2*MAX_RUNS];
  logic [31:0]  memory_words [256*MAX_RUNS];
  logic [159:0] chip_words   [MAX_RUNS*MAX_CHIPS];
  logic [31:0]  expect_words [4*MAX_RUNS*MAX_CHIPS];

  // ===========================================================================
  // Checker
  // ===========================================================================

  bit checking = 1'b1;
  int words_seen = 0;
  int errors = 0;

  always @(posedge clk) begin
    if (word_valid && checking) begin
      if (word_data !== expect_words[words_seen]
          || word_chip != 9'((words_seen / 4) % chips)
          || word_pair != 2'(words_seen % 4)) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH word %0d: chip %0d pair %0d data %08x, expected chip %0d pair %0d data %08x",
                   words_seen, word_chip, word_pair, word_data,
                   (words_seen / 4) % chips, words_seen % 4, expect_words[words_seen]);
        end
      end
      words_seen++;
    end
  end

  // framing counters
  int chips_accepted = 0;
  int field_ends = 0;
  int slot_starts = 0;
  int df2_starts = 0;
  int last_index = -1;

  always @(posedge clk) begin
    if (chip_valid) begin
      chips_accepted++;
      last_index = chip_index;
    end
    if (field_end) begin
      field_ends++;
      if (last_index != FIELD_CHIPS - 1) begin
        errors++;
        $display("MISMATCH field end after chip %0d", last_index);
      end
    end
    if (slot_start) slot_starts++;
    if (df2_start) df2_starts++;
  end

  task automatic beat(input logic [159:0] value, input logic [2:0] user, input int gap);
    @(negedge clk);
    ant_tvalid = 1'b1;
    ant_tdata  = value;
    ant_tuser  = user;
    @(negedge clk);
    ant_tvalid = 1'b0;
    ant_tuser  = '0;
    repeat (gap - 1) @(negedge clk);
  endtask

  task automatic play_run(input int run);
    for (int w = 0; w < 256; w++) begin
      u_wgt.words[w] = memory_words[256 * run + w];
    end
    select     = config_words[2 * run][7:0];
    beam_shift = config_words[2 * run + 1];
    load = 1'b1;
    @(negedge clk);
    load = 1'b0;
    @(negedge clk);
    while (loading) @(negedge clk);
    for (int c = 0; c < chips; c++) begin
      beat(chip_words[run * chips + c], (c == 0) ? 3'b001 : 3'b000,
           (c % 5 == 0) ? 8 : $urandom_range(8, 61));
    end
    repeat (20) @(negedge clk);
  endtask

  task automatic expect_count(input string what, input int seen, input int wanted);
    if (seen != wanted) begin
      errors++;
      $display("MISMATCH %s: %0d, expected %0d", what, seen, wanted);
    end
  endtask

  initial begin
    if (!$value$plusargs("data=%s", data)) begin
      $fatal(1, "no +data=DIR");
    end
    begin
      int handle;
      handle = $fopen({data, "/sizes.txt"}, "r");
      if (handle == 0 || $fscanf(handle, "%d %d", runs, chips) != 2) begin
        $fatal(1, "cannot read %s/sizes.txt", data);
      end
      $fclose(handle);
    end
    $readmemh({data, "/config.hex"}, config_words);
    $readmemh({data, "/memory.hex"}, memory_words);
    $readmemh({data, "/chips.hex"},  chip_words);
    $readmemh({data, "/expect.hex"}, expect_words);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // runs against the model
    for (int run = 0; run < runs; run++) begin
      play_run(run);
    end
    expect_count("data-field words", words_seen, 4 * runs * chips);

    // framing: a whole field, stray beats, enable low, DF2 marker
    checking = 1'b0;
    chips_accepted = 0;
    beat('0, 3'b101, 8);
    for (int c = 1; c < FIELD_CHIPS; c++) beat('0, 3'b100, 8);
    repeat (3) beat('0, 3'b100, 8);
    expect_count("chips of a whole field", chips_accepted, FIELD_CHIPS);
    expect_count("field ends", field_ends, 1);
    expect_count("slot parity", int'(slot_parity), 1);
    enable = 1'b0;
    beat('0, 3'b001, 8);
    beat('0, 3'b000, 8);
    enable = 1'b1;
    beat('0, 3'b000, 8);
    beat('0, 3'b011, 8);
    beat('0, 3'b010, 8);
    repeat (20) @(negedge clk);
    expect_count("chips after stray beats", chips_accepted, FIELD_CHIPS + 2);
    expect_count("slot starts", slot_starts, runs + 2);
    expect_count("DF2 starts", df2_starts, 1);

    // reset in mid-field with words in flight, a stray beat in the first cycle
    // after it, then run 0 again
    beat(chip_words[0], 3'b001, 8);
    repeat (5) beat(chip_words[1], 3'b000, 8);
    beat(chip_words[2], 3'b000, 3);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    begin
      automatic int accepted_before = chips_accepted;
      ant_tvalid = 1'b1;
      ant_tuser  = 3'b000;
      @(negedge clk);
      ant_tvalid = 1'b0;
      repeat (10) @(negedge clk);
      expect_count("chips after a reset in mid-field", chips_accepted, accepted_before);
    end
    words_seen = 0;
    checking   = 1'b1;
    play_run(0);
    expect_count("data-field words after reset", words_seen, 4 * chips);

    if (errors != 0) begin
      $fatal(1, "FAIL combiner: %0d errors in %0d words", errors, words_seen);
    end
    $display("PASS combiner: %0d runs and one after a reset, framing checked", runs);
    $finish;
  end

endmodule
