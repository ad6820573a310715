// -----------------------------------------------------------------------------
// axil_regs.sv            AXI4-Lite configuration and status registers
// -----------------------------------------------------------------------------

module axil_regs
  import bfjd_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic         rst_n,
  /* verilator lint_on SYNCASYNCNET */

  // AXI4-Lite slave
  input  logic         axil_awvalid,
  output logic         axil_awready,
  // Registers are word aligned: address bits 1:0 are not decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  // Configuration
  input  logic [3:0]   max_users,
  output logic         commit,
  output slot_config_t cfg,

  // Status from the core domain
  input  logic         running,
  input  logic         synchronizing,
  input  logic [31:0]  slot_count,
  input  logic [15:0]  late_estimates,
  input  logic [15:0]  late_filter,
  input  logic [15:0]  dropped_symbols,
  input  logic [15:0]  dropped_weights,
  input  logic [15:0]  slot_busy,
  input  logic [15:0]  slot_busy_max
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [3:0] LANES_FIELD = 4'(LANES);

  // ===========================================================================
  // Register word indices (byte offset / 4)
  // ===========================================================================

  localparam logic [9:0] IDX_CONTROL         = 10'h000;
  localparam logic [9:0] IDX_USERS           = 10'h001;
  localparam logic [9:0] IDX_ITERATIONS      = 10'h002;
  localparam logic [9:0] IDX_BEAM_SHIFT      = 10'h003;
  localparam logic [9:0] IDX_CHANNEL_SHIFT   = 10'h004;
  localparam logic [9:0] IDX_STATUS          = 10'h040;
  localparam logic [9:0] IDX_SLOT_COUNT      = 10'h041;
  localparam logic [9:0] IDX_LATE_ESTIMATES  = 10'h042;
  localparam logic [9:0] IDX_LATE_FILTER     = 10'h043;
  localparam logic [9:0] IDX_DROPPED_SYMBOLS = 10'h044;
  localparam logic [9:0] IDX_DROPPED_WEIGHTS = 10'h045;
  localparam logic [9:0] IDX_SLOT_BUSY       = 10'h046;
  localparam logic [9:0] IDX_SLOT_BUSY_MAX   = 10'h047;

  logic         write_ready;
  logic         write_fire;
  logic [9:0]   write_index;
  logic         write_mapped;
  logic         read_fire;
  logic [9:0]   read_index;
  logic         read_mapped;
  logic [31:0]  read_value;

  logic         control_q;
  logic [3:0]   users_q;
  logic [3:0]   iterations_q;
  logic [31:0]  beam_shift_q;
  logic [4:0]   channel_shift_q;
  logic [255:0] codes_q;

  logic [31:0]  byte_mask;
  logic [3:0]   users_written;
  logic [3:0]   users_clamped;
  logic [3:0]   iterations_written;
  logic [4:0]   channel_shift_written;
  logic [31:0]  beam_shift_written;

  // ===========================================================================
  // Address decode
  // ===========================================================================

  assign write_index = axil_awaddr[11:2];
  assign read_index  = axil_araddr[11:2];

  always_comb begin
    write_mapped = 1'b0;
    if (write_index <= IDX_CHANNEL_SHIFT) begin
      write_mapped = 1'b1;
    end
    if (write_index[9:3] == 7'h01) begin
      write_mapped = 1'b1;
    end
    if (write_index[9:3] == 7'h08) begin
      write_mapped = 1'b1;
    end
  end

  always_comb begin
    read_mapped = 1'b0;
    if (read_index <= IDX_CHANNEL_SHIFT) begin
      read_mapped = 1'b1;
    end
    if (read_index[9:3] == 7'h01) begin
      read_mapped = 1'b1;
    end
    if (read_index[9:3] == 7'h08) begin
      read_mapped = 1'b1;
    end
  end

  // ===========================================================================
  // Write channel
  // ===========================================================================

  // Both ready signals rise together for one cycle after both valids are
  // seen, and never while a response waits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= axil_awvalid && axil_wvalid && !write_ready && !axil_bvalid;
    end
  end

  assign axil_awready = write_ready;
  assign axil_wready  = write_ready;
  assign write_fire   = write_ready && axil_awvalid && axil_wvalid;

  always_ff @(posedge clk) begin
    if (write_fire) begin
      axil_bvalid <= 1'b1;
      axil_bresp  <= write_mapped ? RESP_OKAY : RESP_SLVERR;
    end else if (axil_bready) begin
      axil_bvalid <= 1'b0;
    end
  end

  // ===========================================================================
  // Write data with byte strobes
  // ===========================================================================

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      byte_mask[8*i +: 8] = {8{axil_wstrb[i]}};
    end
  end

  assign users_written         = byte_mask[3:0] & axil_wdata[3:0] | ~byte_mask[3:0] & users_q;
  assign iterations_written    = byte_mask[3:0] & axil_wdata[3:0] | ~byte_mask[3:0] & iterations_q;
  assign channel_shift_written = byte_mask[4:0] & axil_wdata[4:0] | ~byte_mask[4:0] & channel_shift_q;
  assign beam_shift_written    = byte_mask & axil_wdata | ~byte_mask & beam_shift_q;

  // Clamp to 1 ... max_users
  always_comb begin
    users_clamped = users_written;
    if (users_written == 4'd0) begin
      users_clamped = 4'd1;
    end
    if (users_written > max_users) begin
      users_clamped = max_users;
    end
  end

  // ===========================================================================
  // Configuration registers
  // ===========================================================================

  // The core reads these registers on core_clk, so they take the reset on a
  // clock edge: an asynchronous clear could change them inside the setup
  // window of a core register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_q       <= 1'b0;
      users_q         <= max_users;
      iterations_q    <= 4'd8;
      beam_shift_q    <= 32'h8888_8888;
      channel_shift_q <= 5'd4;
      codes_q         <= '0;
    end else if (write_fire) begin
      if (write_index == IDX_CONTROL && axil_wstrb[0]) begin
        control_q <= axil_wdata[0];
      end
      if (write_index == IDX_USERS) begin
        users_q <= users_clamped;
      end
      if (write_index == IDX_ITERATIONS) begin
        iterations_q <= (iterations_written == 4'd0) ? 4'd1 : iterations_written;
      end
      if (write_index == IDX_BEAM_SHIFT) begin
        beam_shift_q <= beam_shift_written;
      end
      if (write_index == IDX_CHANNEL_SHIFT) begin
        channel_shift_q <= channel_shift_written;
      end
      for (int k = 0; k < USERS; k++) begin
        if (write_index == 10'(8 + k)) begin
          codes_q[32*k +: 32] <= byte_mask & axil_wdata | ~byte_mask & codes_q[32*k +: 32];
        end
      end
    end
  end

  assign commit            = control_q;
  assign cfg.users         = users_q;
  assign cfg.iterations    = iterations_q;
  assign cfg.beam_shift    = beam_shift_q;
  assign cfg.channel_shift = channel_shift_q;
  assign cfg.codes         = codes_q;

  // ===========================================================================
  // Read channel
  // ===========================================================================

  always_comb begin
    read_value = '0;
    case (read_index)
      IDX_CONTROL:         read_value = {31'd0, control_q};
      IDX_USERS:           read_value = {28'd0, users_q};
      IDX_ITERATIONS:      read_value = {28'd0, iterations_q};
      IDX_BEAM_SHIFT:      read_value = beam_shift_q;
      IDX_CHANNEL_SHIFT:   read_value = {27'd0, channel_shift_q};
      IDX_STATUS:          read_value = {20'd0, LANES_FIELD, max_users, 2'b00, synchronizing, running};
      IDX_SLOT_COUNT:      read_value = slot_count;
      IDX_LATE_ESTIMATES:  read_value = {16'd0, late_estimates};
      IDX_LATE_FILTER:     read_value = {16'd0, late_filter};
      IDX_DROPPED_SYMBOLS: read_value = {16'd0, dropped_symbols};
      IDX_DROPPED_WEIGHTS: read_value = {16'd0, dropped_weights};
      IDX_SLOT_BUSY:       read_value = {16'd0, slot_busy};
      IDX_SLOT_BUSY_MAX:   read_value = {16'd0, slot_busy_max};
      default: begin
        if (read_index[9:3] == 7'h01) begin
          read_value = codes_q[32*read_index[2:0] +: 32];
        end
      end
    endcase
  end

  // A read address is taken whenever no read data waits, so arready is
  // registered as the complement of the next rvalid.
  assign read_fire = axil_arready && axil_arvalid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axil_arready <= 1'b0;
      axil_rvalid  <= 1'b0;
      axil_rresp   <= RESP_OKAY;
    end else if (read_fire) begin
      axil_arready <= 1'b0;
      axil_rvalid  <= 1'b1;
      axil_rresp   <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end else if (!axil_rvalid || axil_rready) begin
      axil_arready <= 1'b1;
      axil_rvalid  <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axil_rdata <= '0;
    end else if (read_fire) begin
      axil_rdata <= read_value;
    end
  end

endmodule
