// -----------------------------------------------------------------------------
// eco2_diagonal.sv        Noise term of ECO 2 on the diagonal load
// -----------------------------------------------------------------------------

// The expressions of the changed task_cholesky, as one module that the ECO
// script places between the capture register of u_chol and the a_re mux.

module eco2_diagonal (
  input  logic [15:0] chol,
  input  logic        real_scale,
  input  logic [7:0]  noise,
  input  logic [3:0]  exponent,
  output logic [15:0] word
);

  logic [7:0]  noise_gated;
  logic [15:0] noise_shifted;
  logic [15:0] diagonal_sum;

  assign noise_gated   = real_scale ? noise : 8'd0;
  assign noise_shifted = {noise_gated, 8'd0} >> exponent;
  assign diagonal_sum  = chol + {1'b0, noise_shifted[15:1]} + 16'(noise_shifted[0]);
  assign word          = (!chol[15] && diagonal_sum[15]) ? 16'h7FFF : diagonal_sum[15:0];

endmodule
