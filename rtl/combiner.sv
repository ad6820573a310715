// -----------------------------------------------------------------------------
// combiner.sv             Eight beams from eight antennas, one beam a cycle
// -----------------------------------------------------------------------------

module combiner
  import bfjd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // weight file load from u_wgt
  input  logic         load,
  input  logic [7:0]   select,
  output mem_req_t     wgt_req,
  input  logic [31:0]  wgt_rdata,
  output logic         loading,

  // chips from ant_rx
  input  logic         chip_valid,
  input  logic [159:0] chip_data,
  input  logic [8:0]   chip_index,
  input  logic [31:0]  beam_shift,

  // data-field words to df_buffer
  output logic         word_valid,
  output logic [8:0]   word_chip,
  output logic [1:0]   word_pair,
  output logic [31:0]  word_data
);

  // sum of 2^10 4^i over the five Booth rows of all 16 products of an output,
  // taken back once as a last row of the tree, modulo 2^24
  localparam logic [23:0] ROW_OFFSET = 24'(-(16 * 1024 * 341));

  // u_wgt read, then one transport register beside the combiner
  localparam int LOAD_DELAY = MEM_READ_LATENCY + 1;

  // ===========================================================================
  // Weight file
  // ===========================================================================

  logic [9:0]  weight_re [BEAMS][ANTENNAS];
  logic [9:0]  weight_im [BEAMS][ANTENNAS];

  logic        load_active;
  logic [5:0]  load_count;
  logic [7:0]  load_select;
  logic [LOAD_DELAY-1:0] fill_valid;
  logic [5:0]  fill_index [LOAD_DELAY];
  logic [9:0]  fill_re;
  logic [9:0]  fill_im;

  // read requests, 64 words in beam and antenna order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_active <= 1'b0;
      load_count  <= '0;
      load_select <= '0;
    end else if (load && !load_active) begin
      load_active <= 1'b1;
      load_count  <= '0;
      load_select <= select;
    end else if (load_active) begin
      load_count  <= load_count + 6'd1;
      load_active <= (load_count != 6'd63);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wgt_req <= '0;
    end else if (load_active) begin
      wgt_req.en    <= 1'b1;
      wgt_req.we    <= 1'b0;
      wgt_req.wmask <= 4'h0;
      wgt_req.addr  <= {4'b0000, load_select[load_count[5:3]], load_count};
      wgt_req.wdata <= '0;
    end else begin
      wgt_req <= '0;
    end
  end

  // returning words, aligned with their index
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_valid <= '0;
    end else begin
      fill_valid <= {fill_valid[LOAD_DELAY-2:0], wgt_req.en};
    end
  end

  always_ff @(posedge clk) begin
    fill_index[0] <= wgt_req.addr[5:0];
    for (int stage = 1; stage < LOAD_DELAY; stage++) begin
      fill_index[stage] <= fill_index[stage-1];
    end
    fill_re <= wgt_rdata[9:0];
    fill_im <= wgt_rdata[25:16];
  end

  always_ff @(posedge clk) begin
    if (fill_valid[LOAD_DELAY-1]) begin
      weight_re[fill_index[LOAD_DELAY-1][5:3]][fill_index[LOAD_DELAY-1][2:0]] <= fill_re;
      weight_im[fill_index[LOAD_DELAY-1][5:3]][fill_index[LOAD_DELAY-1][2:0]] <= fill_im;
    end
  end

  assign loading = load_active || (fill_valid != '0);

  // ===========================================================================
  // Beam sequence
  // ===========================================================================

  // The weights of the next beam are selected a cycle ahead, so the chip and
  // chip index held by ant_rx are used only in the eight cycles from
  // chip_valid on.

  logic       beam_active;
  logic [2:0] beam_next;
  logic       tree_valid;
  logic [2:0] tree_beam;
  logic [2:0] select_beam;

  assign tree_valid  = chip_valid || beam_active;
  assign tree_beam   = chip_valid ? 3'd0 : beam_next;
  assign select_beam = tree_valid ? tree_beam + 3'd1 : 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_active <= 1'b0;
      beam_next   <= '0;
    end else begin
      beam_active <= tree_valid && (tree_beam != 3'd7);
      beam_next   <= tree_beam + 3'd1;
    end
  end

  logic signed [9:0] selected_re [ANTENNAS];
  logic signed [9:0] selected_im [ANTENNAS];

  always_ff @(posedge clk) begin
    for (int a = 0; a < ANTENNAS; a++) begin
      selected_re[a] <= weight_re[select_beam][a];
      selected_im[a] <= weight_im[select_beam][a];
    end
  end

  // ===========================================================================
  // Stage 1: Booth rows and one carry-save pair per antenna
  // ===========================================================================

  logic [20:0] antenna_real_sum   [ANTENNAS];
  logic [20:0] antenna_real_carry [ANTENNAS];
  logic [20:0] antenna_imag_sum   [ANTENNAS];
  logic [20:0] antenna_imag_carry [ANTENNAS];

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_antenna
    combiner_antenna u_antenna (
      .weight_re  (selected_re[a]),
      .weight_im  (selected_im[a]),
      .chip_re    (chip_data[20*a +: 10]),
      .chip_im    (chip_data[20*a+10 +: 10]),
      .real_sum   (antenna_real_sum[a]),
      .real_carry (antenna_real_carry[a]),
      .imag_sum   (antenna_imag_sum[a]),
      .imag_carry (antenna_imag_carry[a])
    );
  end

  logic        stage1_valid;
  logic [2:0]  stage1_beam;
  logic [8:0]  stage1_chip;
  logic [23:0] stage1_real [2*ANTENNAS];
  logic [23:0] stage1_imag [2*ANTENNAS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= tree_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_beam <= tree_beam;
    stage1_chip <= chip_index;
    for (int a = 0; a < ANTENNAS; a++) begin
      stage1_real[2*a]   <= 24'(antenna_real_sum[a]);
      stage1_real[2*a+1] <= 24'(antenna_real_carry[a]);
      stage1_imag[2*a]   <= 24'(antenna_imag_sum[a]);
      stage1_imag[2*a+1] <= 24'(antenna_imag_carry[a]);
    end
  end

  // ===========================================================================
  // Stage 2: sixteen rows and the offset into one carry-save pair
  // ===========================================================================

  logic [23:0] real_rows [2*ANTENNAS+1];
  logic [23:0] imag_rows [2*ANTENNAS+1];
  logic [23:0] real_sum;
  logic [23:0] real_carry;
  logic [23:0] imag_sum;
  logic [23:0] imag_carry;

  always_comb begin
    for (int r = 0; r < 2 * ANTENNAS; r++) begin
      real_rows[r] = stage1_real[r];
      imag_rows[r] = stage1_imag[r];
    end
    real_rows[2*ANTENNAS] = ROW_OFFSET;
    imag_rows[2*ANTENNAS] = ROW_OFFSET;
  end

  combiner_tree #(.ROWS(2*ANTENNAS+1), .WIDTH(24)) u_real_tree (
    .rows  (real_rows),
    .sum   (real_sum),
    .carry (real_carry)
  );

  combiner_tree #(.ROWS(2*ANTENNAS+1), .WIDTH(24)) u_imag_tree (
    .rows  (imag_rows),
    .sum   (imag_sum),
    .carry (imag_carry)
  );

  logic        stage2_valid;
  logic [2:0]  stage2_beam;
  logic [8:0]  stage2_chip;
  logic [23:0] stage2_real_sum;
  logic [23:0] stage2_real_carry;
  logic [23:0] stage2_imag_sum;
  logic [23:0] stage2_imag_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_beam       <= stage1_beam;
    stage2_chip       <= stage1_chip;
    stage2_real_sum   <= real_sum;
    stage2_real_carry <= real_carry;
    stage2_imag_sum   <= imag_sum;
    stage2_imag_carry <= imag_carry;
  end

  // ===========================================================================
  // Stage 3: carry-propagate add into the 24-bit beam sum
  // ===========================================================================

  logic        stage3_valid;
  logic [2:0]  stage3_beam;
  logic [3:0]  stage3_shift;
  logic [8:0]  stage3_chip;
  logic signed [23:0] beam_re;
  logic signed [23:0] beam_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_beam  <= stage2_beam;
    stage3_shift <= beam_shift[4*stage2_beam +: 4];
    stage3_chip  <= stage2_chip;
    beam_re      <= stage2_real_sum + stage2_real_carry;
    beam_im      <= stage2_imag_sum + stage2_imag_carry;
  end

  // ===========================================================================
  // Stage 4: rounding and pair word
  // ===========================================================================

  logic signed [7:0] rounded_re;
  logic signed [7:0] rounded_im;
  logic [15:0]       even_beam;

  beam_round u_round_re (
    .value  (beam_re),
    .shift  (stage3_shift),
    .result (rounded_re)
  );

  beam_round u_round_im (
    .value  (beam_im),
    .shift  (stage3_shift),
    .result (rounded_im)
  );

  always_ff @(posedge clk) begin
    if (stage3_valid && !stage3_beam[0]) begin
      even_beam <= {rounded_im, rounded_re};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= stage3_valid && stage3_beam[0];
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_valid && stage3_beam[0]) begin
      word_chip <= stage3_chip;
      word_pair <= stage3_beam[2:1];
      word_data <= {rounded_im, rounded_re, even_beam};
    end
  end

endmodule
