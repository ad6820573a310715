// -----------------------------------------------------------------------------
// antenna_source.sv       Antenna chips at the chip rate from the case file
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module antenna_source #(
  parameter int MAX_SLOTS = 8
) (
  input  logic         clk,
  input  longint       cycle,
  input  longint       start,
  input  int           slots,
  output logic         tvalid,
  output logic [159:0] tdata,
  output logic [2:0]   tuser,
  output longint       sent
);

  import bench_pkg::*;

  localparam int SLOT_BEATS = 2 * FIELD_CHIPS;

  logic [159:0] chips [MAX_SLOTS * SLOT_BEATS];
  logic         stray_pending;
  logic [2:0]   stray_user;

  // field 2s + f whose last beat is left out, or -1
  int           cut_field;

  // field 2s + f of which no beat is sent, or -1
  int           missing_field;

  initial begin
    tvalid        = 1'b0;
    tdata         = '0;
    tuser         = '0;
    sent          = 0;
    stray_pending = 1'b0;
    stray_user    = '0;
    cut_field     = -1;
    missing_field = -1;
    for (int i = 0; i < MAX_SLOTS * SLOT_BEATS; i++)
      chips[i] = '0;
  end

  task automatic load(input string path);
    $readmemh(path, chips);
  endtask

  // One beat outside the slot stream, driven at the next edge
  task automatic stray(input logic [2:0] user);
    stray_pending = 1'b1;
    stray_user    = user;
  endtask

  // ===========================================================================
  // Chip timing: chip i of a slot at floor(975 i / 16) cycles from its start
  // ===========================================================================

  always @(posedge clk) begin
    longint offset;
    int     slot;
    int     position;
    int     chip;
    int     field;
    int     index;
    logic   due;
    due = 1'b0;
    field = 0;
    index = 0;
    slot = 0;
    offset = cycle + 2 - start;
    if (offset >= 0 && slots > 0) begin
      slot     = int'(offset / longint'(SLOT_CYCLES));
      position = int'(offset % longint'(SLOT_CYCLES));
      chip     = (16 * position + 974) / 975;
      if (slot < slots && (975 * chip) / 16 == position) begin
        if (chip < FIELD_CHIPS) begin
          due   = 1'b1;
          field = 0;
          index = chip;
        end else if (chip >= DF2_FIRST_CHIP && chip < DF2_FIRST_CHIP + FIELD_CHIPS) begin
          due   = 1'b1;
          field = 1;
          index = chip - DF2_FIRST_CHIP;
        end
        if (2 * slot + field == cut_field && index == FIELD_CHIPS - 1)
          due = 1'b0;
        if (2 * slot + field == missing_field)
          due = 1'b0;
      end
    end
    if (stray_pending) begin
      tvalid        <= 1'b1;
      tuser         <= stray_user;
      tdata         <= '0;
      stray_pending <= 1'b0;
    end else if (due) begin
      tvalid <= 1'b1;
      tuser  <= {slot[0], field[0], index == 0};
      tdata  <= chips[slot * SLOT_BEATS + field * FIELD_CHIPS + index];
      sent   <= sent + 1;
    end else begin
      tvalid <= 1'b0;
      tuser  <= '0;
      tdata  <= '0;
    end
  end

endmodule
