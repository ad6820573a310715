// -----------------------------------------------------------------------------
// sym_tx.sv               Soft-symbol stream port, one block row held
// -----------------------------------------------------------------------------

module sym_tx (
  input  logic         clk,
  input  logic         rst_n,

  // Block row from the substitution
  input  logic         row_load,
  output logic         row_ready,
  input  logic [255:0] row_symbols,
  input  logic [3:0]   row_users,
  input  logic [4:0]   row_symbol,
  input  logic         row_field,
  input  logic         row_flag,
  input  logic         row_last,

  // Abandoned field
  input  logic         flush,
  output logic [3:0]   held,
  output logic         idle,

  // Stream
  output logic         sym_tvalid,
  input  logic         sym_tready,
  output logic [31:0]  sym_tdata,
  output logic [9:0]   sym_tuser,
  output logic         sym_tlast
);

  logic [31:0] symbols [8];
  logic        full;
  logic [3:0]  users;
  logic [2:0]  user;
  logic [4:0]  symbol;
  logic        field;
  logic        flag;
  logic        last;
  logic        advance;
  logic        final_user;

  assign row_ready  = !full;
  assign held       = full ? (users - {1'b0, user}) : 4'd0;
  assign idle       = !full && !sym_tvalid;
  assign advance    = full && !flush && (!sym_tvalid || sym_tready);
  assign final_user = ({1'b0, user} == users - 4'd1);

  // ===========================================================================
  // Holding buffer
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (row_load && !full) begin
      for (int k = 0; k < 8; k++) begin
        symbols[k] <= row_symbols[32*k +: 32];
      end
      users  <= row_users;
      symbol <= row_symbol;
      field  <= row_field;
      flag   <= row_flag;
      last   <= row_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= 1'b0;
      user <= '0;
    end else if (flush) begin
      full <= 1'b0;
      user <= '0;
    end else if (row_load && !full) begin
      full <= 1'b1;
      user <= '0;
    end else if (advance) begin
      full <= !final_user;
      user <= final_user ? 3'd0 : user + 3'd1;
    end
  end

  // ===========================================================================
  // Output register
  // ===========================================================================

  // A presented beat stays until it is taken, even across a flush.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_tvalid <= 1'b0;
    end else if (advance) begin
      sym_tvalid <= 1'b1;
    end else if (sym_tready) begin
      sym_tvalid <= 1'b0;
    end
  end

  // tlast is a control output, so it resets with tvalid and is never unknown.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_tlast <= 1'b0;
    end else if (advance) begin
      sym_tlast <= last && final_user;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      sym_tdata <= symbols[user];
      sym_tuser <= {flag, field, user, symbol};
    end
  end

endmodule
