// -----------------------------------------------------------------------------
// wgt_memory.sv           Behavioural u_wgt for the combiner testbench
// -----------------------------------------------------------------------------

module wgt_memory
  import bfjd_pkg::*;
(
  input  logic        clk,
  input  mem_req_t    req,
  output logic [31:0] rdata
);

  logic [31:0] words [256];
  mem_req_t    request;
  logic [31:0] read_word;

  // input register, array, capture register
  always_ff @(posedge clk) begin
    request <= req;
    if (request.en && request.we) begin
      words[request.addr[7:0]] <= request.wdata;
    end
    read_word <= (request.en && !request.we) ? words[request.addr[7:0]] : 32'hxxxx_xxxx;
    rdata     <= read_word;
  end

endmodule
