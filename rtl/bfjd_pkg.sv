// -----------------------------------------------------------------------------
// bfjd_pkg.sv             Shared sizes, types and unit contracts
// -----------------------------------------------------------------------------

package bfjd_pkg;

  // ===========================================================================
  // Sizes
  // ===========================================================================

  localparam int ANTENNAS      = 8;
  localparam int BEAMS         = 8;
  localparam int USERS         = 8;
  localparam int TAPS          = 16;
  localparam int COMPOSITE     = 31;
  localparam int SYMBOLS       = 22;
  localparam int FIELD_CHIPS   = 352;
  localparam int SLOT_CYCLES   = 52650;
  localparam int EST_DEADLINE  = 26000;
  localparam int DF_WORDS      = 1408;
  localparam int ACC_BITS      = 40;

  // ===========================================================================
  // Latencies
  // ===========================================================================

  // request in cycle t, read data in its capture register during t + 3
  localparam int MEM_READ_LATENCY = 3;

  // code_n in cycle t, composite out of a code unit during t + CODE_LATENCY
  localparam int CODE_LATENCY = 3;

  // operation in cycle t, its result (when last) during t + LANE_LATENCY
  localparam int LANE_LATENCY = 6;

  // ===========================================================================
  // Lane operation, one per lane per cycle
  // ===========================================================================

  // A task that is not busy drives all-zero operations, so the sequencer
  // merges the tasks with an OR.
  typedef struct packed {
    logic        valid;
    logic        first;
    logic        last;
    logic        acc;
    logic        conj_a;
    logic        negate;
    logic        a_code;
    logic        b_code;
    logic        scale_a;
    logic        code_bank;
    logic [4:0]  code_n;
    logic [15:0] a_re;
    logic [15:0] a_im;
    logic [15:0] b_re;
    logic [15:0] b_im;
    logic [7:0]  tag;
  } lane_op_t;

  typedef struct packed {
    logic        valid;
    logic        acc;
    logic [7:0]  tag;
    logic [ACC_BITS-1:0] re;
    logic [ACC_BITS-1:0] im;
  } lane_result_t;

  // index 0 to 7: tap words (taps 2i and 2i+1), index 8: the user's code
  typedef struct packed {
    logic        load;
    logic        bank;
    logic [3:0]  index;
    logic [31:0] word;
  } tap_load_t;

  // ===========================================================================
  // Memory request, merged with an OR like the lane operations
  // ===========================================================================

  typedef struct packed {
    logic        en;
    logic        we;
    logic [3:0]  wmask;
    logic [10:0] addr;
    logic [31:0] wdata;
  } mem_req_t;

  // ===========================================================================
  // Slot configuration, from the shadow registers
  // ===========================================================================

  typedef struct packed {
    logic [3:0]  users;
    logic [3:0]  iterations;
    logic [31:0] beam_shift;
    logic [4:0]  channel_shift;
    logic [255:0] codes;
  } slot_config_t;

endpackage
