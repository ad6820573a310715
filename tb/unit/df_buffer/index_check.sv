// -----------------------------------------------------------------------------
// index_check.sv          Read-data macro select of df_buffer in range
// -----------------------------------------------------------------------------

module df_buffer_index_check #(
  parameter int MACROS = 3
) (
  input logic       clk,
  input logic       valid,
  input logic [1:0] macro
);

  always @(posedge clk)
    if (valid && int'(macro) >= MACROS)
      $error("index check: df_buffer read data taken from macro %0d of %0d", macro, MACROS);

endmodule

bind df_buffer df_buffer_index_check u_index_check (
  .clk   (clk),
  .valid (track_read[MEM_READ_LATENCY] || track_spare[MEM_READ_LATENCY]),
  .macro (track_macro[MEM_READ_LATENCY])
);
