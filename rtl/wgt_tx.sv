// -----------------------------------------------------------------------------
// wgt_tx.sv               Weight vector stream transmitter
// -----------------------------------------------------------------------------

module wgt_tx (
  input  logic        clk,
  input  logic        rst_n,

  // Weights of one user, antenna 0 first
  input  logic        push,
  input  logic [2:0]  push_user,
  input  logic [2:0]  push_antenna,
  input  logic [19:0] push_data,
  output logic        dropped,

  // Port
  output logic        wgt_tvalid,
  input  logic        wgt_tready,
  output logic [19:0] wgt_tdata,
  output logic [5:0]  wgt_tuser,
  output logic        wgt_tlast
);

  // ===========================================================================
  // Holding buffer
  // ===========================================================================

  // A vector cut short (task aborted) is left in FILL and restarted by the
  // next antenna 0. Only a complete vector is sent.
  typedef enum logic [1:0] {
    EMPTY,
    FILL,
    FULL
  } state_t;

  state_t      state;
  logic        accept;
  logic [2:0]  user_q;
  logic [19:0] buffer [8];
  logic [3:0]  next_beat;
  logic        handshake;
  logic        advance;
  logic        finished;

  assign handshake = wgt_tvalid && wgt_tready;
  assign finished  = handshake && wgt_tlast;
  assign advance   = state == FULL && next_beat[3] == 1'b0 && (!wgt_tvalid || wgt_tready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= EMPTY;
      accept    <= 1'b0;
      dropped   <= 1'b0;
      next_beat <= '0;
    end else begin
      dropped <= 1'b0;
      if (push && push_antenna == 3'd0) begin
        if (state == FULL) begin
          accept  <= 1'b0;
          dropped <= 1'b1;
        end else begin
          accept <= 1'b1;
          state  <= FILL;
        end
      end else if (push && accept && state == FILL && push_antenna == 3'd7) begin
        accept    <= 1'b0;
        state     <= FULL;
        next_beat <= '0;
      end
      if (advance) begin
        next_beat <= next_beat + 4'd1;
      end
      if (finished) begin
        state <= EMPTY;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push && (push_antenna == 3'd0 ? state != FULL : accept && state == FILL)) begin
      buffer[push_antenna] <= push_data;
    end
    if (push && push_antenna == 3'd0 && state != FULL) begin
      user_q <= push_user;
    end
  end

  // ===========================================================================
  // Output register
  // ===========================================================================

  // wgt_tready enables the output register directly: the next beat must be
  // in place in the cycle after a handshake.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wgt_tvalid <= 1'b0;
    end else if (advance) begin
      wgt_tvalid <= 1'b1;
    end else if (handshake) begin
      wgt_tvalid <= 1'b0;
    end
  end

  // tlast is a control output, so it resets with tvalid and is never unknown.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wgt_tlast <= 1'b0;
    end else if (advance) begin
      wgt_tlast <= next_beat[2:0] == 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      wgt_tdata <= buffer[next_beat[2:0]];
      wgt_tuser <= {user_q, next_beat[2:0]};
    end
  end

endmodule
