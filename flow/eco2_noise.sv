// -----------------------------------------------------------------------------
// eco2_noise.sv           ECO 2 gate of the diagonal noise term
// -----------------------------------------------------------------------------

module eco2_noise (
  input  logic [7:0]   noise,

  // The term for the real word of the request, zero unless the request takes
  // a diagonal entry from the writer
  output logic [7:0]   term,

  // Writer and fix-up state
  input  logic [3:0]   job,
  input  logic         job_half,
  input  logic         late,
  input  logic [2:0]   row,
  input  logic         group,
  input  logic [3:0]   users,
  input  logic         t1_ready,
  input  logic         full_ready,
  input  logic [2:0]   state,
  input  logic [1:0]   fix_kind,
  input  logic [2:0]   fix_lane,
  input  logic [2:0]   fix_row,
  input  logic [3:0]   fix_phase
);

  localparam int         LANES       = 3;
  localparam int         FIX_WRITE   = 6;
  localparam logic [2:0] STATE_FIXUP = 3'd3;

  // ===========================================================================
  // Scratch write of a diagonal entry
  // ===========================================================================

  // The request takes the writer's low word on a scratch write of the first
  // half, unless a fix-up write of the same cycle takes the port.
  logic [1:0] job_kind;
  logic [2:0] job_lane;
  logic [2:0] job_column;
  logic       job_active;
  logic       scratch_low;
  logic [2:0] fix_column;
  logic       fix_active;
  logic       fix_write;
  logic       diagonal;

  assign job_kind    = 2'(job / 4'(LANES));
  assign job_lane    = 3'(job % 4'(LANES));
  assign job_column  = 3'(4'(job_lane) + (group ? 4'(LANES) : 4'd0));
  assign job_active  = ((4'(job_lane) + (group ? 4'(LANES) : 4'd0)) < users)
                       && (job_kind == 2'd0 || job_column >= row);
  assign scratch_low = t1_ready && job_active && !(job_kind == 2'd2 && !full_ready) && !late && !job_half;

  assign fix_column  = 3'(4'(fix_lane) + (({1'b0, fix_row} >= 4'(LANES)) ? 4'(LANES) : 4'd0));
  assign fix_active  = (4'(fix_column) < users) && (fix_kind == 2'd0 || fix_column >= fix_row);
  assign fix_write   = (state == STATE_FIXUP) && fix_active && (fix_phase == 4'(FIX_WRITE)) && (fix_kind != 2'd1);

  assign diagonal    = scratch_low && !fix_write && (job_kind != 2'd0) && (job_column == row);

  assign term = diagonal ? noise : 8'd0;

endmodule
