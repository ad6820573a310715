// -----------------------------------------------------------------------------
// eco2_diagonal.sv        ECO 2 next value of the diagonal flags
// -----------------------------------------------------------------------------

module eco2_diagonal (
  input  logic       valid,
  input  logic       group,
  input  logic [2:0] row,
  output logic [2:0] flag_next
);

  localparam int LANES = 3;

  // Lane l holds the diagonal of the pass that issues
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      flag_next[l] = valid && (4'(l) + (group ? 4'(LANES) : 4'd0) == {1'b0, row});
    end
  end

endmodule
