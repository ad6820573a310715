// -----------------------------------------------------------------------------
// combiner_tree.sv        Carry-save tree, many rows into two
// -----------------------------------------------------------------------------

module combiner_tree #(
  parameter int ROWS  = 16,
  parameter int WIDTH = 24
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // Each level takes the rows in groups of three through one carry-save adder
  // and passes the one or two rows left over, so n rows become n - n/3.

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count  = ROWS;
    levels = 0;
    while (count > 2) begin
      count  = count - count / 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int IN     = rows_at(l);
    localparam int GROUPS = IN / 3;
    localparam int LEFT   = IN - 3 * GROUPS;

    logic [WIDTH-1:0] level_in  [IN];
    logic [WIDTH-1:0] level_out [IN - GROUPS];

    for (genvar r = 0; r < IN; r++) begin : g_in
      if (l == 0) begin : g_first
        assign level_in[r] = rows[r];
      end else begin : g_next
        assign level_in[r] = g_level[l-1].level_out[r];
      end
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      combiner_csa #(.WIDTH(WIDTH)) u_csa (
        .a     (level_in[3*g]),
        .b     (level_in[3*g+1]),
        .c     (level_in[3*g+2]),
        .sum   (level_out[2*g]),
        .carry (level_out[2*g+1])
      );
    end

    for (genvar r = 0; r < LEFT; r++) begin : g_pass
      assign level_out[2*GROUPS+r] = level_in[3*GROUPS+r];
    end
  end

  if (LEVELS == 0) begin : g_short
    assign sum   = rows[0];
    assign carry = (ROWS > 1) ? rows[ROWS-1] : '0;
  end else begin : g_long
    assign sum   = g_level[LEVELS-1].level_out[0];
    assign carry = g_level[LEVELS-1].level_out[1];
  end

endmodule
