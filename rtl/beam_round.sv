// -----------------------------------------------------------------------------
// beam_round.sv           Beam rounder, round half up, saturate to 8 bits
// -----------------------------------------------------------------------------

module beam_round (
  input  logic signed [23:0] value,
  input  logic        [3:0]  shift,
  output logic signed [7:0]  result
);

  // One shifter gives the quotient and, below it, the half bit (zero for a
  // shift of 0). The result is quotient + half, saturated to [-127, 127].

  logic signed [24:0] shifted;
  logic signed [23:0] quotient;
  logic               half;
  logic               high;
  logic               low;
  logic signed [7:0]  rounded;

  assign shifted  = $signed({value, 1'b0}) >>> shift;
  assign quotient = shifted[24:1];
  assign half     = shifted[0];

  // saturation limits
  assign high = (quotient > 24'sd127) || ((quotient == 24'sd127) && half);
  assign low  = (quotient < -24'sd128) || ((quotient == -24'sd128) && !half);

  // round half up
  assign rounded = quotient[7:0] + 8'(half);

  always_comb begin
    if (high) begin
      result = 8'sd127;
    end else if (low) begin
      result = -8'sd127;
    end else begin
      result = rounded;
    end
  end

endmodule
