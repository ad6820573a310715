// -----------------------------------------------------------------------------
// index_check.sv          Pivot slot of the solve's chain in range
// -----------------------------------------------------------------------------

module task_solve_index_check #(
  parameter int SLOTS = 8
) (
  input logic       clk,
  input logic       fire,
  input logic [2:0] slot
);

  always @(posedge clk)
    if (fire && int'(slot) >= SLOTS)
      $error("index check: task_solve takes the pivot of slot %0d of %0d", slot, SLOTS);

endmodule

bind task_solve task_solve_index_check #(
  .SLOTS (ACCS)
) u_index_check (
  .clk  (clk),
  .fire (chain_fire),
  .slot (fire_slot)
);
