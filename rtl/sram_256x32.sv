// -----------------------------------------------------------------------------
// sram_256x32.sv          Wrapper of one 256x32 SRAM macro
// -----------------------------------------------------------------------------

module sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        en,
  input  logic        we,
  input  logic [3:0]  wmask,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic        csb_q;
  logic        web_q;
  logic [3:0]  wmask_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic        read_q;
  logic [31:0] dout;
  logic [31:0] dout_unused;

  // ===========================================================================
  // Input register beside the macro
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      csb_q <= 1'b1;
      web_q <= 1'b1;
    end else begin
      csb_q <= !en;
      web_q <= !(en && we);
    end
  end

  always_ff @(posedge clk) begin
    wmask_q <= wmask;
    addr_q  <= addr;
    wdata_q <= wdata;
  end

  // ===========================================================================
  // Macro, port 1 tied off
  // ===========================================================================

  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (clk),
    .csb0   (csb_q),
    .web0   (web_q),
    .wmask0 (wmask_q),
    .addr0  (addr_q),
    .din0   (wdata_q),
    .dout0  (dout),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  (dout_unused)
  );

  // ===========================================================================
  // Read data capture
  // ===========================================================================

  // The macro drives dout0 after the falling edge, so the word is taken at
  // the next rising edge, and only after a read to keep it stable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= !csb_q && web_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata <= dout;
    end
  end

endmodule
