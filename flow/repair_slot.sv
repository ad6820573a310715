// -----------------------------------------------------------------------------
// repair_slot.sv          Slot-timing repair, next values and enables
// -----------------------------------------------------------------------------

module repair_slot (
  // Sequencer state
  input  logic [3:0] stage,
  input  logic [1:0] field_ready,
  input  logic [1:0] field_overrun,
  input  logic [1:0] field_late,
  input  logic [9:0] lead_count,
  input  logic       lead_field,
  input  logic       ready_q,

  // Antenna port
  input  logic       slot_start,
  input  logic       df2_start,

  output logic [1:0] field_late_next,
  output logic [9:0] lead_count_next,
  output logic       lead_field_next,
  output logic       late_event
);

  localparam logic [3:0] STAGE_WAIT_DF1 = 4'd2;
  localparam logic [3:0] STAGE_WAIT_DF2 = 4'd7;
  localparam int         FILTER_LEAD    = 650;

  // Filter start and its lead
  logic [1:0] filter_go;
  logic       field_first;
  logic [1:0] filter_late;
  logic       lead_late;
  logic       start_late;

  assign filter_go[0]   = (stage == STAGE_WAIT_DF1) && field_ready[0];
  assign filter_go[1]   = (stage == STAGE_WAIT_DF2) && field_ready[1];
  assign field_first    = (slot_start || df2_start) && ready_q;
  assign filter_late[0] = field_overrun[0] || field_first;
  assign filter_late[1] = field_overrun[1] || field_first;
  assign lead_late      = field_first && (lead_count != 10'd0);
  assign start_late     = filter_go[1] ? filter_late[1] : filter_late[0];

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      field_late_next[f] = filter_go[f] ? filter_late[f] : field_late[f];
      if (lead_late && lead_field == 1'(f)) begin
        field_late_next[f] = 1'b1;
      end
    end
  end

  always_comb begin
    lead_count_next = lead_count;
    lead_field_next = lead_field;
    if (filter_go != 2'b00) begin
      lead_count_next = start_late ? 10'd0 : 10'(FILTER_LEAD + 1);
      lead_field_next = filter_go[1];
    end else if (lead_late) begin
      lead_count_next = '0;
    end else if (lead_count != 10'd0) begin
      lead_count_next = lead_count - 10'd1;
    end
  end

  assign late_event = ((filter_go != 2'b00) && start_late) || lead_late;

endmodule
