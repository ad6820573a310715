// -----------------------------------------------------------------------------
// spare_model.sv          Spare data-field words with a busy port
// -----------------------------------------------------------------------------

module spare_model
  import bfjd_pkg::*;
#(
  parameter int LATENCY = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  int          busy_percent,
  input  mem_req_t    req,
  output logic        ready,
  output logic [31:0] rdata,
  output logic        rvalid
);

  logic [31:0] words [128];
  logic        pipe_valid [LATENCY];
  logic [31:0] pipe_data  [LATENCY];

  // ===========================================================================
  // Port held off at random, as by the combiner's write queue
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ($urandom_range(99) >= busy_percent);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < LATENCY; i++) begin
        pipe_valid[i] <= 1'b0;
        pipe_data[i]  <= '0;
      end
    end else begin
      pipe_valid[0] <= req.en && !req.we && ready;
      pipe_data[0]  <= words[req.addr[6:0]];
      if (req.en && req.we && ready) begin
        if (req.addr >= 11'd128) begin
          $error("spare write outside the spare words: %0d", req.addr);
        end
        words[req.addr[6:0]] <= req.wdata;
      end
      for (int i = 1; i < LATENCY; i++) begin
        pipe_valid[i] <= pipe_valid[i-1];
        pipe_data[i]  <= pipe_data[i-1];
      end
    end
  end

  assign rvalid = pipe_valid[LATENCY-1];
  assign rdata  = pipe_data[LATENCY-1];

endmodule
