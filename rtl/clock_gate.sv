// -----------------------------------------------------------------------------
// clock_gate.sv           Scan-enabled clock gate cell wrapper
// -----------------------------------------------------------------------------

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  input  logic test_mode,
  output logic gclk
);

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // The kit cell is instantiated, not inferred, so that the enable latch
  // keeps its transparent-low timing in simulation and synthesis.
  sky130_fd_sc_hd__sdlclkp_4 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gclk)
  );

endmodule
