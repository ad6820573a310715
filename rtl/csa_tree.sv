// -----------------------------------------------------------------------------
// csa_tree.sv             Carry-save reduction of many words
// -----------------------------------------------------------------------------

// The words are reduced level by level in groups of three, in the manner of the
// carry-save blocks of "Architecture Design of a Coarse-Grain Reconfigurable
// Multiply-Accumulate Unit for Data Intensive Applications", section 2.5.
// Each level uses only as many adders as are needed to reach RESULTS words, so
// a tree can be cut into pipeline stages by chaining two of them.

module csa_tree #(
  parameter int OPERANDS = 8,
  parameter int WIDTH    = 16,
  parameter int RESULTS  = 2
) (
  input  logic [OPERANDS*WIDTH-1:0]   operands,
  input  logic [OPERANDS-RESULTS-1:0] lsb_bits,
  output logic [RESULTS*WIDTH-1:0]    results
);

  // ===========================================================================
  // Tree shape
  // ===========================================================================

  function automatic int adders_for(input int rows);
    int groups;
    groups = rows / 3;
    return (groups < rows - RESULTS) ? groups : rows - RESULTS;
  endfunction

  function automatic int rows_at(input int level);
    int rows;
    rows = OPERANDS;
    for (int l = 0; l < level; l++) begin
      rows = rows - adders_for(rows);
    end
    return rows;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_at(levels) > RESULTS) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // ===========================================================================
  // Levels
  // ===========================================================================

  for (genvar l = 0; l < LEVELS; l++) begin : level
    localparam int IN     = rows_at(l);
    localparam int ADDERS = adders_for(IN);
    localparam int PASSED = IN - 3 * ADDERS;
    localparam int BASE   = OPERANDS - IN;

    logic [IN*WIDTH-1:0]          words;
    logic [(IN-ADDERS)*WIDTH-1:0] reduced;

    if (l == 0) begin : start
      assign words = operands;
    end else begin : chain
      assign words = level[l-1].reduced;
    end

    // Words that skip a level go first, so that the next level adds them
    // before the words that have just left an adder.
    if (PASSED > 0) begin : pass
      assign reduced[0 +: PASSED*WIDTH] = words[3*ADDERS*WIDTH +: PASSED*WIDTH];
    end

    for (genvar a = 0; a < ADDERS; a++) begin : group
      carry_save_adder #(
        .WIDTH    (WIDTH)
      ) u_adder (
        .a        (words[(3*a)*WIDTH +: WIDTH]),
        .b        (words[(3*a+1)*WIDTH +: WIDTH]),
        .c        (words[(3*a+2)*WIDTH +: WIDTH]),
        .carry_in (lsb_bits[BASE+a]),
        .sum      (reduced[(PASSED+2*a)*WIDTH +: WIDTH]),
        .carry    (reduced[(PASSED+2*a+1)*WIDTH +: WIDTH])
      );
    end
  end

  assign results = level[LEVELS-1].reduced;

endmodule
