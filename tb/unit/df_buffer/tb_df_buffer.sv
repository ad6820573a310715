// -----------------------------------------------------------------------------
// tb_df_buffer.sv         Testbench of df_buffer over consecutive fields
// -----------------------------------------------------------------------------

module tb_df_buffer;
  import bfjd_pkg::*;

  localparam int MAX_FIELDS   = 12;
  localparam int MAX_READS    = 12000;
  localparam int SLOT         = 52650;
  localparam int READ_LATENCY = MEM_READ_LATENCY + 4;
  localparam int CHIP_OF_DF2  = 496;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        write_valid = 1'b0;
  logic [8:0]  write_chip = '0;
  logic [1:0]  write_pair = '0;
  logic [31:0] write_data = '0;
  logic        read_start = 1'b0;
  logic        read_valid = 1'b0;
  logic [10:0] read_address = '0;
  logic        read_ready;
  logic        spare_valid = 1'b0;
  logic        spare_write = 1'b0;
  logic [6:0]  spare_address = '0;
  logic [31:0] spare_wdata = '0;
  logic        spare_ready;
  logic        read_data_valid;
  logic        spare_data_valid;
  logic [31:0] read_data;

  always #6.41 clk = ~clk;

  df_buffer u_dut (.*);

  // ===========================================================================
  // Vectors
  // ===========================================================================

  string       data;
  int          fields;
  int          reads;
  int          lead = 975;
  logic [31:0] field_words  [MAX_FIELDS*DF_WORDS];
  logic [31:0] expect_words [MAX_FIELDS*DF_WORDS];
  logic [10:0] physical     [MAX_FIELDS*DF_WORDS];
  logic [11:0] order        [MAX_READS];
  int          reads_wanted [DF_WORDS];

  int          cycle;
  int          errors = 0;
  bit          checking_overwrite = 1'b1;
  bit          checking_data = 1'b1;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 12) begin
      $display("MISMATCH at cycle %0d: %s", cycle, message);
    end
  endtask

  // ===========================================================================
  // Macro monitor: map, overwrite before last read, read counts
  // ===========================================================================

  // content of every physical word: field + 1 and logical address, 0 if none
  int content_field   [1536];
  int content_logical [1536];
  int reads_done      [MAX_FIELDS][DF_WORDS];
  int forced_cycles;
  int most_queued;

  always @(posedge clk) begin
    for (int m = 0; m < 3; m++) begin
      if (u_dut.macro_en[m]) begin
        automatic int word = 512 * m + int'(u_dut.macro_addr[m]);
        if (u_dut.macro_we[m]) begin
          if (word < DF_WORDS) begin
            automatic int f = int'(u_dut.macro_wdata[m][31:28]);
            automatic int logical = int'(u_dut.macro_wdata[m][27:17]);
            if (int'(physical[f * DF_WORDS + logical]) != word) begin
              fail($sformatf("field %0d L %0d written at %0d, map gives %0d",
                             f, logical, word, physical[f * DF_WORDS + logical]));
            end
            if (checking_overwrite && content_field[word] != 0) begin
              automatic int old_field = content_field[word] - 1;
              automatic int old_logical = content_logical[word];
              if (reads_done[old_field][old_logical] < reads_wanted[old_logical]) begin
                fail($sformatf("field %0d L %0d overwritten by field %0d after %0d of %0d reads",
                               old_field, old_logical, f,
                               reads_done[old_field][old_logical], reads_wanted[old_logical]));
              end
            end
            content_field[word]   = f + 1;
            content_logical[word] = logical;
          end
        end else if (checking_overwrite && word < DF_WORDS && content_field[word] != 0) begin
          reads_done[content_field[word] - 1][content_logical[word]]++;
        end
      end
    end
    if (u_dut.hold) forced_cycles++;
    if (int'(u_dut.queue_count) > most_queued) most_queued = int'(u_dut.queue_count);
    if (u_dut.queue_count > 3'd4) fail("write queue above four words");
  end

  // ===========================================================================
  // Client monitors: latency and data
  // ===========================================================================

  int read_field = 0;
  int accepted_cycle   [$];
  int accepted_logical [$];
  int accepted_field   [$];
  int reads_checked;
  logic [31:0] spare_shadow [128];
  bit          spare_known  [128];
  int          spare_cycle  [$];
  int          spare_slot   [$];
  logic [31:0] spare_value  [$];
  int          spare_checked;

  always @(posedge clk) begin
    if (read_valid && read_ready) begin
      accepted_cycle.push_back(cycle);
      accepted_logical.push_back(int'(read_address));
      accepted_field.push_back(read_field);
    end
    if (spare_valid && spare_ready) begin
      if (spare_write) begin
        spare_shadow[spare_address] = spare_wdata;
        spare_known[spare_address]  = 1'b1;
      end else begin
        spare_cycle.push_back(cycle);
        spare_slot.push_back(spare_known[spare_address] ? int'(spare_address) : -1);
        spare_value.push_back(spare_shadow[spare_address]);
      end
    end
    if (read_data_valid) begin
      automatic int t = accepted_cycle.pop_front();
      automatic int logical = accepted_logical.pop_front();
      automatic int f = accepted_field.pop_front();
      if (cycle - t != READ_LATENCY) begin
        fail($sformatf("read latency %0d", cycle - t));
      end
      if (checking_data && read_data !== expect_words[f * DF_WORDS + logical]) begin
        fail($sformatf("field %0d L %0d read %08x, expected %08x",
                       f, logical, read_data, expect_words[f * DF_WORDS + logical]));
      end
      reads_checked++;
    end
    if (spare_data_valid) begin
      automatic int t = spare_cycle.pop_front();
      automatic int slot = spare_slot.pop_front();
      automatic logic [31:0] value = spare_value.pop_front();
      if (cycle - t != READ_LATENCY) begin
        fail($sformatf("spare read latency %0d", cycle - t));
      end
      if (slot >= 0 && read_data !== value) begin
        fail($sformatf("spare word %0d read %08x, expected %08x", slot, read_data, value));
      end
      spare_checked++;
    end
  end

  // ===========================================================================
  // Clients
  // ===========================================================================

  task automatic wait_until(input int when);
    while (cycle < when) @(negedge clk);
  endtask

  function automatic int chip_time(input int slot_start, input int chip);
    return slot_start + (chip * 609375) / 10000;
  endfunction

  // the combiner's pattern: four words two cycles apart after each chip
  task automatic write_field(input int f, input int first_beat, input int spacing);
    for (int c = 0; c < FIELD_CHIPS; c++) begin
      wait_until((spacing == 0) ? chip_time(first_beat, c) : first_beat + spacing * c);
      repeat (6) @(negedge clk);
      for (int p = 0; p < 4; p++) begin
        write_valid = 1'b1;
        write_chip  = 9'(c);
        write_pair  = 2'(p);
        write_data  = field_words[f * DF_WORDS + 4 * c + p];
        @(negedge clk);
        write_valid = 1'b0;
        @(negedge clk);
      end
    end
  endtask

  // the matched filter's order, a short gap for the tap loads of every pass
  task automatic read_field_in_order(input int f, input int when);
    wait_until(when);
    read_field = f;
    read_start = 1'b1;
    @(negedge clk);
    read_start = 1'b0;
    repeat (70) @(negedge clk);
    for (int i = 0; i < reads; i++) begin
      if (order[i][11]) repeat (8) @(negedge clk);
      read_valid   = 1'b1;
      read_address = order[i][10:0];
      @(posedge clk);
      while (!read_ready) @(posedge clk);
      @(negedge clk);
      read_valid = 1'b0;
    end
  endtask

  task automatic spare_traffic(input int first_cycle, input int last_cycle);
    wait_until(first_cycle);
    while (cycle < last_cycle) begin
      spare_valid   = ($urandom_range(0, 9) < 8);
      spare_write   = 1'($urandom_range(0, 1));
      spare_address = 7'($urandom_range(0, 127));
      spare_wdata   = $urandom;
      @(posedge clk);
      while (spare_valid && !spare_ready) @(posedge clk);
      @(negedge clk);
    end
    spare_valid = 1'b0;
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    if (!$value$plusargs("data=%s", data)) $fatal(1, "no +data=DIR");
    void'($value$plusargs("lead=%d", lead));
    begin
      int handle;
      handle = $fopen({data, "/sizes.txt"}, "r");
      if (handle == 0 || $fscanf(handle, "%d %d", fields, reads) != 2) begin
        $fatal(1, "cannot read %s/sizes.txt", data);
      end
      $fclose(handle);
    end
    $readmemh({data, "/data.hex"},     field_words);
    $readmemh({data, "/expect.hex"},   expect_words);
    $readmemh({data, "/physical.hex"}, physical);
    $readmemh({data, "/order.hex"},    order);
    cycle         = 0;
    forced_cycles = 0;
    most_queued   = 0;
    reads_checked = 0;
    spare_checked = 0;
    foreach (reads_wanted[i]) reads_wanted[i] = 0;
    for (int i = 0; i < reads; i++) reads_wanted[order[i][10:0]]++;
    foreach (content_field[i]) content_field[i] = 0;
    foreach (spare_known[i]) spare_known[i] = 1'b0;
    for (int f = 0; f < MAX_FIELDS; f++) begin
      foreach (reads_done[f][i]) reads_done[f][i] = 0;
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    // consecutive fields at the chip rate; the last field is the stress case
    fork
      begin
        for (int f = 0; f < fields - 1; f++) begin
          write_field(f, chip_time(100 + SLOT * (f / 2), (f % 2) * CHIP_OF_DF2), 0);
        end
      end
      begin
        for (int f = 0; f < fields - 1; f++) begin
          automatic int slot_start = 100 + SLOT * (f / 2);
          read_field_in_order(f, (f % 2 == 0) ? slot_start + 22400 : slot_start + SLOT - lead);
        end
      end
      begin
        for (int s = 0; s <= (fields - 2) / 2; s++) begin
          spare_traffic(100 + SLOT * s + 33350, 100 + SLOT * s + 43000);
        end
      end
    join

    // chips 8 cycles apart, readers on every cycle: the queue must hold
    checking_overwrite = 1'b0;
    checking_data      = 1'b0;
    repeat (1000) @(negedge clk);
    fork
      write_field(fields - 1, cycle + 10, 8);
      read_field_in_order(fields - 2, cycle);
      spare_traffic(cycle, cycle + 2000);
    join
    repeat (20) @(negedge clk);
    checking_data = 1'b1;
    read_field_in_order(fields - 1, cycle);
    repeat (20) @(negedge clk);

    if (reads_checked != (fields + 1) * reads) begin
      fail($sformatf("%0d reads checked, expected %0d", reads_checked, (fields + 1) * reads));
    end
    for (int f = 0; f < fields - 1; f++) begin
      for (int logical = 0; logical < DF_WORDS; logical++) begin
        if (reads_done[f][logical] != reads_wanted[logical]) begin
          fail($sformatf("field %0d L %0d read %0d times at the macro, expected %0d",
                         f, logical, reads_done[f][logical], reads_wanted[logical]));
        end
      end
    end
    $display("df_buffer: %0d fields, %0d reads, %0d spare reads, %0d held cycles, queue peak %0d",
             fields, reads_checked, spare_checked, forced_cycles, most_queued);
    if (errors != 0) $fatal(1, "FAIL df_buffer: %0d errors", errors);
    $display("PASS df_buffer");
    $finish;
  end

endmodule
