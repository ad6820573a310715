// -----------------------------------------------------------------------------
// mem_model.sv            SRAM behind its wrapper, for unit benches
// -----------------------------------------------------------------------------

module mem_model #(
  parameter int WORDS = 512
) (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [3:0]  wmask,
  input  logic [10:0] addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  localparam int AW = $clog2(WORDS);

  logic [31:0]   mem [WORDS];
  logic          en_q;
  logic          we_q;
  logic [3:0]    wmask_q;
  logic [AW-1:0] addr_q;
  logic [31:0]   wdata_q;
  logic          read_q;
  logic [31:0]   dout;

  // input register, macro, capture register: read data during t + 3
  always_ff @(posedge clk) begin
    en_q    <= en;
    we_q    <= we;
    wmask_q <= wmask;
    addr_q  <= addr[AW-1:0];
    wdata_q <= wdata;
    read_q  <= en_q && !we_q;
    if (en_q && we_q) begin
      for (int b = 0; b < 4; b++) begin
        if (wmask_q[b]) begin
          mem[addr_q][8 * b +: 8] <= wdata_q[8 * b +: 8];
        end
      end
    end
    if (en_q && !we_q) begin
      dout <= mem[addr_q];
    end else begin
      dout <= 32'hDEAD_BEEF;
    end
    if (read_q) begin
      rdata <= dout;
    end
  end

endmodule
