// -----------------------------------------------------------------------------
// task_solve_parks.svh    Park invariants of task_solve, for mutant 104
// -----------------------------------------------------------------------------

// Included at the end of a copy of task_solve. The first two assertions are
// the claim: at the turn no park is valid and no parked term arrives, so the
// clear that mutant 104 removes changes nothing. The rest make it inductive.

  // final reads in flight
  int unsigned final_reads;
  always_comb begin
    final_reads = 0;
    for (int i = 0; i < READ_DELAY; i++)
      if (reads[i].valid && !reads[i].preload && reads[i].final_term)
        final_reads = final_reads + 1;
  end
  always @(posedge clk) begin
    if (rst_n) begin
`ifdef REACH_FORWARD
      // must fail from reset, to show that the assumptions leave runs
      assert (state != STATE_FORWARD);
`endif

      // the claim
      if (state == STATE_TURN) begin
        assert (!parks[0].valid && !parks[1].valid);
        assert (!(arrival.valid && arrival.park));
      end
      // parks, counters and the term sequence
      if (state != STATE_IDLE) begin
        for (int x = 0; x < 2; x++) begin
          if (parks[x].valid) begin
            assert (parks[x].unknown < unknowns);
            assert (parks[x].unknown >= finals);
            assert (parks[x].unknown < arrival_unknown);
            assert (parks[x].unknown[0] == 1'(x));
          end
        end
        assert (finals == solved + 8'(chain_busy));
        assert (finals <= arrival_unknown);
        assert (9'(arrival_unknown) + 9'(final_reads) == 9'(unknown));
        assert (unknown <= unknowns);
        assert (users >= 4'd1 && users <= 4'd8);
        assert (solved <= finals && finals <= unknowns);
        if (term == TERM_SUB) begin
          assert (has_sub && {1'b0, k} < users);
        end
        if (term == TERM_DIAG) begin
          assert (has_diag);
          if (!back) assert (k < user);
          else assert (k > user && {1'b0, k} < users);
        end
        assert (back == (state == STATE_BACK || state == STATE_DRAIN));
        if (state == STATE_PRELOAD) begin
          assert (unknown == 0 && finals == 0 && solved == 0 && arrival_unknown == 0 && !chain_busy);
          assert (!parks[0].valid && !parks[1].valid && park_reserved == 2'b00);
          assert (row == 0 && user == 0 && term == TERM_PIVOT);
        end
        assert (unknowns == 8'(users) * 8'(SYMBOLS));
        assert ({1'b0, user} < users);
        if (!back) begin
          assert (9'(unknown) == 9'(row) * 9'(users) + 9'(user));
        end else if (unknown < unknowns) begin
          assert (9'(unknown) + 9'(row) * 9'(users) + 9'(user) + 9'd1 == 9'(SYMBOLS) * 9'(users));
        end
        for (int i = 0; i < READ_DELAY; i++) begin
          if (reads[i].valid && !reads[i].preload && reads[i].final_term && !reads[i].park) begin
            assert (arrival_unknown == finals && finals == solved && !chain_busy);
          end
        end
      end
    end
  end
