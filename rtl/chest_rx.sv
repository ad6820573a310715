// -----------------------------------------------------------------------------
// chest_rx.sv             Channel estimate stream receiver
// -----------------------------------------------------------------------------

module chest_rx (
  input  logic        clk,
  input  logic        rst_n,

  // Port
  input  logic        chest_tvalid,
  output logic        chest_tready,
  input  logic [23:0] chest_tdata,
  input  logic [10:0] chest_tuser,
  input  logic        chest_tlast,

  // Control
  input  logic        discard,
  input  logic        load_start,
  input  logic [2:0]  load_user,
  input  logic        load_parity,
  input  logic        load_stop,

  // Kept estimates
  output logic        est_valid,
  output logic [6:0]  est_index,
  output logic [23:0] est_data,
  output logic        est_last
);

  typedef struct packed {
    logic [23:0] data;
    logic [10:0] user;
    logic        last;
  } beat_t;

  // ===========================================================================
  // Port registers
  // ===========================================================================

  // Every input goes straight into a flop. taken_q remembers the ready that
  // went with the sample, so a beat counts only if it was handshaken.
  logic  sample_valid;
  logic  taken_q;
  beat_t sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      taken_q      <= 1'b0;
    end else begin
      sample_valid <= chest_tvalid;
      taken_q      <= chest_tready;
    end
  end

  always_ff @(posedge clk) begin
    sample <= '{data: chest_tdata, user: chest_tuser, last: chest_tlast};
  end

  // ===========================================================================
  // Skid register and beat selection
  // ===========================================================================

  // Ready leaves a flop, so one beat can still arrive after loading ends.
  // It waits in the skid register and ready stays low until it has gone.
  logic  arrived;
  logic  skid_valid;
  beat_t skid;
  logic  loading;
  logic  discard_q;
  logic  consume;
  logic  have;
  beat_t beat;
  logic  keep;
  logic  loading_next;
  logic  skid_valid_next;
  logic [2:0] user_q;
  logic       parity_q;

  assign arrived = sample_valid && taken_q;
  assign consume = loading || discard_q;
  assign have    = skid_valid || arrived;
  assign beat    = skid_valid ? skid : sample;
  assign keep    = consume && have && loading && !discard_q
                   && beat.user[10] == parity_q && beat.user[9:7] == user_q;

  always_comb begin
    loading_next = loading;
    if (load_stop) begin
      loading_next = 1'b0;
    end else if (load_start) begin
      loading_next = 1'b1;
    end else if (keep && beat.last) begin
      loading_next = 1'b0;
    end
  end

  always_comb begin
    if (consume) begin
      skid_valid_next = skid_valid && arrived;
    end else begin
      skid_valid_next = skid_valid || arrived;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading      <= 1'b0;
      discard_q    <= 1'b0;
      skid_valid   <= 1'b0;
      chest_tready <= 1'b0;
    end else begin
      loading      <= loading_next;
      discard_q    <= discard;
      skid_valid   <= skid_valid_next;
      chest_tready <= (loading_next || discard) && !skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (arrived && (skid_valid || !consume)) begin
      skid <= sample;
    end
    if (load_start) begin
      user_q   <= load_user;
      parity_q <= load_parity;
    end
  end

  // ===========================================================================
  // Kept estimate
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_valid <= 1'b0;
    end else begin
      est_valid <= keep;
    end
  end

  always_ff @(posedge clk) begin
    if (keep) begin
      est_index <= beat.user[6:0];
      est_data  <= beat.data;
      est_last  <= beat.last;
    end
  end

endmodule
