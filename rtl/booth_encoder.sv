// -----------------------------------------------------------------------------
// booth_encoder.sv        Radix-4 Booth digits of a signed multiplier
// -----------------------------------------------------------------------------

module booth_encoder #(
  parameter int DIGITS = 8
) (
  input  logic [2*DIGITS-1:0] multiplier,
  output logic [DIGITS-1:0]   one,
  output logic [DIGITS-1:0]   two,
  output logic [DIGITS-1:0]   negative
);

  logic [2*DIGITS:0] extended;

  assign extended = {multiplier, 1'b0};

  for (genvar i = 0; i < DIGITS; i++) begin : digit
    logic low;
    logic middle;
    logic high;

    assign low         = extended[2*i];
    assign middle      = extended[2*i+1];
    assign high        = extended[2*i+2];
    assign one[i]      = middle ^ low;
    assign two[i]      = (high & ~middle & ~low) | (~high & middle & low);
    assign negative[i] = high;
  end

endmodule
