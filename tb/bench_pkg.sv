// -----------------------------------------------------------------------------
// bench_pkg.sv            Shared constants and failure reporting of the bench
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

package bench_pkg;

  // ===========================================================================
  // Slot timing
  // ===========================================================================

  localparam int SLOT_CYCLES    = 52650;
  localparam int FIELD_CHIPS    = 352;
  localparam int DF2_FIRST_CHIP = 496;
  localparam int SLOT_CHIPS     = 864;
  localparam int SYMBOLS        = 22;
  localparam int INIT_CYCLES    = 512;

  // No field may begin while the combiner loads its weight file: from 500 to
  // 595 cycles after a core reset ends, or within 112 cycles after the last
  // beat of a DF2.
  localparam int LOAD_FROM_RESET  = 500;
  localparam int LOAD_AFTER_RESET = 596;
  localparam int LOAD_AFTER_DF2   = 112;

  // ===========================================================================
  // Register map
  // ===========================================================================

  // lanes of the design and the users they serve (STATUS[11:4])
  localparam int LANES     = 3;
  localparam int MAX_USERS = 6;

  localparam logic [11:0] REG_CONTROL         = 12'h000;
  localparam logic [11:0] REG_USERS           = 12'h004;
  localparam logic [11:0] REG_ITERATIONS      = 12'h008;
  localparam logic [11:0] REG_BEAM_SHIFT      = 12'h00C;
  localparam logic [11:0] REG_CHANNEL_SHIFT   = 12'h010;
  localparam logic [11:0] REG_CODE            = 12'h020;
  localparam logic [11:0] REG_STATUS          = 12'h100;
  localparam logic [11:0] REG_SLOT_COUNT      = 12'h104;
  localparam logic [11:0] REG_LATE_ESTIMATES  = 12'h108;
  localparam logic [11:0] REG_LATE_FILTER     = 12'h10C;
  localparam logic [11:0] REG_DROPPED_SYMBOLS = 12'h110;
  localparam logic [11:0] REG_DROPPED_WEIGHTS = 12'h114;
  localparam logic [11:0] REG_SLOT_BUSY       = 12'h118;
  localparam logic [11:0] REG_SLOT_BUSY_MAX   = 12'h11C;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // ===========================================================================
  // Failure reporting
  // ===========================================================================

  longint cycle       = 0;
  int     errors      = 0;
  int     error_limit = 1;
  string  first_error = "";

  // Every mismatch is printed. The run stops at the error limit (1 unless
  // +max_errors is given), so the first mismatch is also the reason printed.
  function automatic void fail(input string what);
    errors++;
    $display("MISMATCH at cycle %0d: %s", cycle, what);
    if (errors == 1)
      first_error = what;
    if (errors >= error_limit) begin
      $display("BENCH FAIL %s", first_error);
      $error("%s", first_error);
      $finish;
    end
  endfunction

endpackage
