// -----------------------------------------------------------------------------
// index_check.sv          Lane index of the filter's result merge in range
// -----------------------------------------------------------------------------

module task_filter_index_check #(
  parameter int LANES = 4,
  parameter int BITS  = 2
) (
  input logic            clk,
  input logic            read_valid,
  input logic [BITS-1:0] read_lane,
  input logic            write_valid,
  input logic [BITS-1:0] write_lane
);

  always @(posedge clk) begin
    if (read_valid && int'(read_lane) >= LANES)
      $error("index check: task_filter reads the word of lane %0d of %0d", read_lane, LANES);
    if (write_valid && int'(write_lane) >= LANES)
      $error("index check: task_filter writes the word of lane %0d of %0d", write_lane, LANES);
  end

endmodule

bind task_filter task_filter_index_check #(
  .LANES (LANES),
  .BITS  (LANE_BITS)
) u_index_check (
  .clk         (clk),
  .read_valid  (rmw_state == RMW_READ && read_found),
  .read_lane   (read_lane),
  .write_valid (rmw_state == RMW_WRITE && write_found),
  .write_lane  (write_lane)
);
