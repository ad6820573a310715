// -----------------------------------------------------------------------------
// beam_round.sv           Beam rounder, round half up, saturate to 8 bits
// -----------------------------------------------------------------------------

module beam_round (
  input  logic signed [23:0] value,
  input  logic        [3:0]  shift,
  output logic signed [7:0]  result
);

  // For a shift s > 0 the value is first shifted by s - 1, so that the bit
  // below the result is the half bit. Then q = value / 2^(s-1) and the result
  // is floor((q + 1) / 2), which saturates above 127 for q >= 255 and below
  // -127 for q <= -256. A shift of 0 saturates the value itself.

  logic signed [23:0] half_scaled;
  logic               low_half;
  logic               high;
  logic               low;
  logic signed [8:0]  window;
  logic signed [7:0]  rounded;

  // shift by s - 1, or by 0 with no half bit
  always_comb begin
    if (shift == 4'd0) begin
      half_scaled = value;
    end else begin
      half_scaled = value >>> (shift - 4'd1);
    end
  end

  assign low_half = (shift == 4'd0) ? 1'b0 : 1'b1;

  // saturation limits
  assign high = low_half ? (half_scaled >= 24'sd255) : (half_scaled >= 24'sd127);
  assign low  = low_half ? (half_scaled <= -24'sd256) : (half_scaled <= -24'sd127);

  // round half up inside the 9-bit window
  assign window  = half_scaled[8:0];
  assign rounded = low_half ? 8'((10'(window) + 10'sd1) >>> 1) : 8'(window);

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
