// -----------------------------------------------------------------------------
// task_stub.sv            Timed stand-in for a sequenced task
// -----------------------------------------------------------------------------

// A duration of zero runs until abort. An abort ends the task at the next
// edge and reports drop_count once, or abort_delay cycles later.
module task_stub (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       abort,
  input  int         duration,
  input  int         abort_delay,
  input  logic [8:0] drop_count,
  output logic       busy,
  output logic       done,
  output logic [8:0] dropped,
  output int         starts
);

  int remaining;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      done      <= 1'b0;
      dropped   <= '0;
      remaining <= 0;
      starts    <= 0;
    end else begin
      done    <= 1'b0;
      dropped <= '0;
      if (start) begin
        busy      <= 1'b1;
        remaining <= duration;
        starts    <= starts + 1;
      end else if (busy && abort && abort_delay == 0) begin
        busy    <= 1'b0;
        done    <= 1'b1;
        dropped <= drop_count;
      end else if (busy && abort) begin
        remaining <= abort_delay;
      end else if (busy && remaining == 1) begin
        busy <= 1'b0;
        done <= 1'b1;
      end else if (busy && remaining > 1) begin
        remaining <= remaining - 1;
      end
    end
  end

endmodule
