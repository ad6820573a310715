// -----------------------------------------------------------------------------
// bfjd.sv                 Replaying stand-in of the top, for bench self-test
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

// Behaves at the ports as the interface description says, but takes its weight
// packets and soft symbols from the case files instead of computing them. It
// exercises the bench's drivers, monitors and scoreboards before the design
// exists. +corrupt=N flips one bit of the N-th symbol it sends, and
// +standin_cases=DIR lets it replay other files than the bench expects.
// +fault=NAME plants one port fault: missing_packet, withdraw, early_ready,
// late_response, slow_start or count.
module bfjd (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         ant_tvalid,
  input  logic [159:0] ant_tdata,
  input  logic [2:0]   ant_tuser,
  input  logic         chest_tvalid,
  output logic         chest_tready,
  input  logic [23:0]  chest_tdata,
  input  logic [10:0]  chest_tuser,
  input  logic         chest_tlast,
  output logic         wgt_tvalid,
  input  logic         wgt_tready,
  output logic [19:0]  wgt_tdata,
  output logic [5:0]   wgt_tuser,
  output logic         wgt_tlast,
  output logic         sym_tvalid,
  input  logic         sym_tready,
  output logic [31:0]  sym_tdata,
  output logic [9:0]   sym_tuser,
  output logic         sym_tlast,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  assign scan_out = '0;

  string fault;

  // ===========================================================================
  // Reset synchronizers
  // ===========================================================================

  logic [3:0] cfg_sync;
  logic       late_b;
  logic [1:0] core_sync;
  wire        cfg_ok  = (fault == "slow_start") ? cfg_sync[3] : cfg_sync[1];
  wire        core_ok = core_sync[1];

  always_ff @(posedge cfg_clk or negedge cfg_rst_n)
    if (!cfg_rst_n)
      cfg_sync <= '0;
    else
      cfg_sync <= {cfg_sync[2:0], 1'b1};

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      core_sync <= '0;
    else
      core_sync <= {core_sync[0], 1'b1};

  // ===========================================================================
  // Registers
  // ===========================================================================

  logic [31:0] control;
  logic [31:0] users;
  logic [31:0] iterations;
  logic [31:0] beam_shift;
  logic [31:0] channel_shift;
  logic [31:0] codes [8];
  logic        running;
  logic        synchronizing;
  logic [31:0] slot_count;
  logic [15:0] late_estimates;
  logic [15:0] dropped_symbols;
  logic [15:0] dropped_weights;
  logic [15:0] slot_busy;
  logic [15:0] slot_busy_max;

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strb);
    for (int b = 0; b < 4; b++)
      if (strb[b])
        old[8*b +: 8] = data[8*b +: 8];
    return old;
  endfunction

  function automatic logic [31:0] read_register(input logic [11:0] addr, output logic mapped);
    mapped = 1'b1;
    case (addr)
      12'h000: return control;
      12'h004: return users;
      12'h008: return iterations;
      12'h00C: return beam_shift;
      12'h010: return channel_shift;
      12'h100: return {20'd0, 4'(bench_pkg::LANES), 4'(bench_pkg::MAX_USERS), 2'd0, synchronizing, running};
      12'h104: return slot_count;
      12'h108: return {16'd0, late_estimates};
      12'h10C: return 32'd0;
      12'h110: return {16'd0, dropped_symbols};
      12'h114: return {16'd0, dropped_weights + ((fault == "count") ? 16'd1 : 16'd0)};
      12'h118: return {16'd0, slot_busy};
      12'h11C: return {16'd0, slot_busy_max};
      default: begin
        if (addr >= 12'h020 && addr < 12'h040 && addr[1:0] == 0)
          return codes[addr[4:2]];
        mapped = 1'b0;
        return 32'd0;
      end
    endcase
  endfunction

  always_ff @(posedge cfg_clk or negedge cfg_ok) begin
    logic        mapped;
    logic [31:0] value;
    logic [3:0]  n;
    if (!cfg_ok) begin
      control       <= 0;
      users         <= bench_pkg::MAX_USERS;
      iterations    <= 8;
      beam_shift    <= 32'h8888_8888;
      channel_shift <= 32'h04;
      for (int k = 0; k < 8; k++)
        codes[k] <= 0;
      axil_awready <= 1'b0;
      axil_wready  <= 1'b0;
      axil_bvalid  <= 1'b0;
      axil_bresp   <= 2'b00;
      late_b       <= 1'b0;
      axil_arready <= 1'b0;
      axil_rvalid  <= 1'b0;
      axil_rdata   <= 0;
      axil_rresp   <= 2'b00;
    end else begin
      axil_awready <= 1'b0;
      axil_wready  <= 1'b0;
      axil_arready <= 1'b0;
      if (axil_bvalid && axil_bready)
        axil_bvalid <= 1'b0;
      late_b <= (fault == "late_response" && axil_awready);
      if (late_b)
        axil_bvalid <= 1'b1;
      if (axil_rvalid && axil_rready)
        axil_rvalid <= 1'b0;

      // read before the write of the same cycle
      if (axil_arvalid && !axil_arready && !axil_rvalid) begin
        axil_arready <= 1'b1;
        axil_rvalid  <= 1'b1;
        axil_rdata   <= read_register(axil_araddr, mapped);
        axil_rresp   <= mapped ? 2'b00 : 2'b10;
      end
      if (axil_awvalid && axil_wvalid && !axil_awready && !axil_bvalid) begin
        axil_awready <= 1'b1;
        axil_wready  <= 1'b1;
        axil_bvalid  <= (fault != "late_response");
        value = read_register(axil_awaddr, mapped);
        axil_bresp <= mapped ? 2'b00 : 2'b10;
        value = merge(value, axil_wdata, axil_wstrb);
        case (axil_awaddr)
          12'h000: control <= value & 1;
          12'h004: begin
            n = value[3:0];
            users <= (n == 0) ? 1 : (n > bench_pkg::MAX_USERS) ? bench_pkg::MAX_USERS : {28'd0, n};
          end
          12'h008: iterations <= (value[3:0] == 0) ? 1 : {28'd0, value[3:0]};
          12'h00C: beam_shift <= value;
          12'h010: channel_shift <= value & 32'h1F;
          default:
            if (axil_awaddr >= 12'h020 && axil_awaddr < 12'h040)
              codes[axil_awaddr[4:2]] <= value;
        endcase
      end
    end
  end

  // ===========================================================================
  // Case files for the replay
  // ===========================================================================

  logic [34:0] weight_lines [8192];
  logic [50:0] symbol_lines [8192];
  logic [31:0] sizes [4];
  int          weight_count;
  int          symbol_count;
  int          corrupt;

  initial begin
    string directory;
    string test;
    test = "workload";
    void'($value$plusargs("test=%s", test));
    if (!$value$plusargs("standin_cases=%s", directory) && !$value$plusargs("cases=%s", directory))
      directory = "tests/cases";
    $readmemh({directory, "/", test, "/weights.hex"}, weight_lines);
    $readmemh({directory, "/", test, "/symbols.hex"}, symbol_lines);
    $readmemh({directory, "/", test, "/sizes.hex"}, sizes);
    weight_count = int'(sizes[1]);
    symbol_count = int'(sizes[2]);
    corrupt = -1;
    void'($value$plusargs("corrupt=%d", corrupt));
    fault = "";
    void'($value$plusargs("fault=%s", fault));
  end

  // ===========================================================================
  // Slots, estimates and replay on the core clock
  // ===========================================================================

  longint now;
  int     init;
  int     slot;
  longint slot_starts [16];
  logic   need_sync;
  int     users_now;
  int     taken;
  logic   late_counted;
  int     weight_next;
  int     weight_beat;
  longint weight_due;
  int     symbol_next;
  int     symbols_sent;

  // slot index counts across core resets, so it matches the case numbering
  initial begin
    now = 0;
    slot = -1;
    for (int i = 0; i < 16; i++)
      slot_starts[i] = 64'h7fff_ffff_ffff;
  end

  function automatic int item_slot(input int index);
    return int'(symbol_lines[index][50:43]);
  endfunction

  function automatic longint release_of(input int index, output longint deadline);
    int s;
    s = item_slot(index);
    if (symbol_lines[index][40] == 1'b0) begin
      deadline = (s + 1 < 16) ? slot_starts[s + 1] - 975 : 64'h7fff_ffff_ffff;
      return slot_starts[s] + 43000;
    end
    deadline = (s + 1 < 16) ? slot_starts[s + 1] + 29000 : 64'h7fff_ffff_ffff;
    return (s + 1 < 16 && slot_starts[s + 1] != 64'h7fff_ffff_ffff) ? slot_starts[s + 1] + 10000 : 64'h7fff_ffff_ffff;
  endfunction

  always @(posedge core_clk) now <= now + 1;

  always_ff @(posedge core_clk or negedge core_ok) begin
    longint deadline;
    longint due;
    if (!core_ok) begin
      init            <= 0;
      need_sync       <= 1'b1;
      running         <= 1'b0;
      synchronizing   <= 1'b0;
      users_now       <= 0;
      taken           <= 0;
      late_counted    <= 1'b1;
      slot_count      <= 0;
      late_estimates  <= 0;
      dropped_symbols <= 0;
      dropped_weights <= 0;
      slot_busy       <= 0;
      slot_busy_max   <= 0;
      chest_tready    <= 1'b0;
      wgt_tvalid      <= 1'b0;
      wgt_tdata       <= 0;
      wgt_tuser       <= 0;
      wgt_tlast       <= 1'b0;
      sym_tvalid      <= 1'b0;
      sym_tdata       <= 0;
      sym_tuser       <= 0;
      sym_tlast       <= 1'b0;
      weight_beat     <= 0;
      weight_due      <= 0;
      // work of the slot in progress is lost
      while (weight_next < weight_count && int'(weight_lines[weight_next][34:27]) <= slot)
        weight_next = weight_next + 1;
      while (symbol_next < symbol_count && item_slot(symbol_next) <= slot)
        symbol_next = symbol_next + 1;
    end else if (init < 512) begin
      init <= init + 1;
      chest_tready <= (fault == "early_ready" && init == 100);
    end else begin
      // slot start
      if (ant_tvalid && ant_tuser[1:0] == 2'b01) begin
        slot = slot + 1;
        slot_starts[slot] = now;
        if (running)
          slot_busy <= 16'd47000;
        if (running && slot_busy_max < 16'd47000)
          slot_busy_max <= 16'd47000;
        if (!control[0]) begin
          running       <= 1'b0;
          synchronizing <= 1'b0;
          need_sync     <= 1'b1;
        end else if (need_sync) begin
          running       <= 1'b0;
          synchronizing <= 1'b1;
          need_sync     <= 1'b0;
          slot_count    <= slot_count + 1;
        end else begin
          running       <= 1'b1;
          synchronizing <= 1'b0;
          slot_count    <= slot_count + 1;
          users_now     <= int'(users);
          taken         <= 0;
          late_counted  <= 1'b0;
        end
      end

      // estimates: discard while synchronizing, else pull K users
      if (chest_tvalid && chest_tready && running && chest_tuser[10] == slot[0])
        taken <= taken + 1;
      if (ant_tvalid && ant_tuser[1:0] == 2'b01)
        chest_tready <= 1'b0;
      else if (slot >= 0 && synchronizing)
        chest_tready <= (now - slot_starts[slot] < 26000);
      else if (slot >= 0 && running)
        chest_tready <= (now - slot_starts[slot] >= 12400) && (now - slot_starts[slot] < 26000)
                        && (taken + ((chest_tvalid && chest_tready && chest_tuser[10] == slot[0]) ? 1 : 0)
                            < users_now * 128);
      else
        chest_tready <= 1'b0;
      if (slot >= 0 && running && !late_counted && now - slot_starts[slot] == 26000) begin
        late_counted <= 1'b1;
        if (taken < users_now * 128)
          late_estimates <= late_estimates + 1;
      end

      // weights: one packet in flight, a packet due while it waits is dropped
      if (wgt_tvalid && wgt_tready) begin
        if (wgt_tlast)
          wgt_tvalid <= 1'b0;
        else begin
          wgt_tdata  <= weight_lines[weight_beat + 1][19:0];
          wgt_tuser  <= weight_lines[weight_beat + 1][25:20];
          wgt_tlast  <= weight_lines[weight_beat + 1][26];
          weight_beat <= weight_beat + 1;
        end
      end
      if (weight_next < weight_count) begin
        due = slot_starts[int'(weight_lines[weight_next][34:27])] + 13000
              + 1250 * longint'(weight_lines[weight_next][25:23]);
        if (now >= due && int'(weight_lines[weight_next][34:27]) <= slot) begin
          if (fault == "missing_packet" && weight_next == 8) begin
          end else if (wgt_tvalid) begin
            dropped_weights <= dropped_weights + 1;
          end else begin
            wgt_tvalid  <= 1'b1;
            wgt_tdata   <= weight_lines[weight_next][19:0];
            wgt_tuser   <= weight_lines[weight_next][25:20];
            wgt_tlast   <= weight_lines[weight_next][26];
            weight_beat <= weight_next;
          end
          weight_next = weight_next + 8;
        end
      end

      // symbols in file order; one not yet presented by its deadline is dropped
      if (fault == "withdraw" && sym_tvalid && !sym_tready && symbols_sent > 20) begin
        sym_tvalid <= 1'b0;
      end else if (sym_tvalid && sym_tready) begin
        sym_tvalid   <= 1'b0;
        symbols_sent = symbols_sent + 1;
        symbol_next  = symbol_next + 1;
      end else if (!sym_tvalid && symbol_next < symbol_count) begin
        due = release_of(symbol_next, deadline);
        if (now >= deadline) begin
          dropped_symbols <= dropped_symbols + 1;
          symbol_next     = symbol_next + 1;
        end else if (now >= due) begin
          sym_tvalid <= 1'b1;
          sym_tdata  <= symbol_lines[symbol_next][31:0] ^ ((symbols_sent == corrupt) ? 32'd1 : 32'd0);
          sym_tuser  <= symbol_lines[symbol_next][41:32];
          sym_tlast  <= symbol_lines[symbol_next][42];
        end
      end
    end
  end

  initial begin
    weight_next  = 0;
    symbol_next  = 0;
    symbols_sent = 0;
  end

endmodule
