// -----------------------------------------------------------------------------
// user_bank.sv            Operand bank of one lane for task_user
// -----------------------------------------------------------------------------

module user_bank #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        load,
  input  logic        rotate,
  input  logic        short_loop,
  input  logic [31:0] word,
  output logic [31:0] head
);

  logic [31:0] entry [DEPTH];
  logic [31:0] tail;

  assign head = entry[0];
  assign tail = load ? word : entry[0];

  // ===========================================================================
  // Shift towards the head
  // ===========================================================================

  // A covariance row holds 16 taps, so with more than 16 entries the loop is
  // closed at entry 15 and the entries above it are left to shift freely.
  always_ff @(posedge clk) begin
    if (load || rotate) begin
      for (int i = 0; i < DEPTH - 1; i++) begin
        entry[i] <= entry[i + 1];
      end
      entry[DEPTH - 1] <= tail;
      if (DEPTH > 16 && short_loop) begin
        entry[15] <= tail;
      end
    end
  end

endmodule
