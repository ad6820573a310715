// -----------------------------------------------------------------------------
// ant_rx.sv               Antenna chip port, field framing and chip hold
// -----------------------------------------------------------------------------

module ant_rx
  import bfjd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,

  // antenna stream
  input  logic         ant_tvalid,
  input  logic [159:0] ant_tdata,
  input  logic [2:0]   ant_tuser,

  // field markers, seen whatever the enable
  output logic         slot_start,
  output logic         df2_start,
  output logic         slot_parity,

  // accepted chips
  output logic         chip_valid,
  output logic [159:0] chip_data,
  output logic [8:0]   chip_index,
  output logic         chip_field,
  output logic         field_end
);

  localparam logic [8:0] LAST_CHIP = 9'(FIELD_CHIPS - 1);

  // ===========================================================================
  // Port registers
  // ===========================================================================

  logic         port_valid;
  logic [159:0] port_data;
  logic [2:0]   port_user;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= ant_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= ant_tdata;
    port_user <= ant_tuser;
  end

  // ===========================================================================
  // Field framing
  // ===========================================================================

  // A field is taken only from its first chip on. Beats outside a field, or
  // while enable is low, are dropped, and a low enable abandons the field, so
  // a field is never written in part after a gap.

  logic       first;
  logic       in_field;
  logic       accept;
  logic [8:0] count;
  logic       last;

  assign first  = port_valid && port_user[0];
  assign accept = port_valid && enable && (port_user[0] || in_field);
  assign last   = !port_user[0] && (count == LAST_CHIP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_field <= 1'b0;
      count    <= '0;
    end else if (!enable) begin
      in_field <= 1'b0;
    end else if (accept) begin
      in_field <= !last;
      count    <= port_user[0] ? 9'd1 : count + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_start  <= 1'b0;
      df2_start   <= 1'b0;
      slot_parity <= 1'b0;
      chip_valid  <= 1'b0;
      field_end   <= 1'b0;
    end else begin
      slot_start <= first && !port_user[1];
      df2_start  <= first && port_user[1];
      chip_valid <= accept;
      field_end  <= accept && last;
      if (first && !port_user[1]) begin
        slot_parity <= port_user[2];
      end
    end
  end

  // ===========================================================================
  // Chip hold
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_index <= '0;
      chip_field <= 1'b0;
    end else if (accept) begin
      chip_index <= port_user[0] ? 9'd0 : count;
      chip_field <= port_user[1];
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      chip_data <= port_data;
    end
  end

endmodule
