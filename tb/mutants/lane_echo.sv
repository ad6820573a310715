// -----------------------------------------------------------------------------
// lane_echo.sv            Lane timing of results for the mutant proofs
// -----------------------------------------------------------------------------

module lane_echo
  import bfjd_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                enable,
  input  lane_op_t            op,
  input  logic [ACC_BITS-1:0] re,
  input  logic [ACC_BITS-1:0] im,
  output lane_result_t        result
);

  // The lane answers an operation that ends a chain LANE_LATENCY cycles after
  // it, with the chain's accumulate flag and tag. Its sums are left free.
  logic       valid [LANE_LATENCY];
  logic       acc   [LANE_LATENCY];
  logic [7:0] tag   [LANE_LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < LANE_LATENCY; s++) begin
        valid[s] <= 1'b0;
        acc[s]   <= 1'b0;
        tag[s]   <= '0;
      end
    end else begin
      valid[0] <= op.valid && op.last;
      acc[0]   <= op.acc;
      tag[0]   <= op.tag;
      for (int s = 1; s < LANE_LATENCY; s++) begin
        valid[s] <= valid[s-1];
        acc[s]   <= acc[s-1];
        tag[s]   <= tag[s-1];
      end
    end
  end

  // results reach only the task that holds the lanes
  assign result = '{valid: valid[LANE_LATENCY-1] && enable, acc: acc[LANE_LATENCY-1],
                    tag: tag[LANE_LATENCY-1], re: re, im: im};

endmodule
