// ============================================================================
// hrre_reduce.sv
// Group sums, magnitudes, weighting and intensity sum
// ============================================================================

module hrre_reduce
  import hrre_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset_n,
  input  logic                            scan_en,

  input  logic                            mark_valid,
  input  logic                            mark_sot,
  input  logic                            mark_eol,
  input  logic                            mark_start,

  input  logic [TERMS-1:0]                term_valid,
  input  logic [TERMS-1:0][COL_W-1:0]     term_i,
  input  logic [TERMS-1:0][COL_W-1:0]     term_q,

  input  logic [GROUPS-1:0][WEIGHT_W-1:0] weight_next,
  input  logic [TERMS-1:0][ASSIGN_W-1:0]  assign_next,

  output logic                            result_valid,
  output logic                            result_sot,
  output logic                            result_eol,
  output logic [OUT_W-1:0]                result_data
);

  // ---------------------------------------------------------------- widths
  localparam int HALF_TERMS  = TERMS / 2;
  localparam int PART_W      = COL_W + $clog2(HALF_TERMS);
  localparam int SUM_W       = PART_W + 1;
  localparam int SQ_SPLIT    = GSUM_W / 2;
  localparam int SQ_HIGH_W   = 2 * (GSUM_W - SQ_SPLIT) - 1;
  localparam int SQ_LOW_W    = 2 * SQ_SPLIT;
  localparam int SQ_OUTER_W  = SQ_HIGH_W + SQ_LOW_W;
  localparam int MAG_SUM_W   = 2 * GSUM_W + 1;
  localparam int W_SPLIT     = WPROD_SHIFT - 1;
  localparam int W_HIGH_W    = MAG_W - W_SPLIT + WEIGHT_W;
  localparam int W_LOW_W     = W_SPLIT + WEIGHT_W;
  localparam int W_TOP_W     = W_LOW_W - W_SPLIT;
  localparam int WPROD_SUM_W = W_HIGH_W + 1;
  localparam int HALF_GROUPS = GROUPS / 2;
  localparam int TRIPLE_W    = WPROD_W + $clog2(HALF_GROUPS);
  localparam int TOTAL_W     = TRIPLE_W + 1;

  localparam logic signed [SUM_W-1:0] GSUM_MAX   =  (SUM_W'(1) <<< (GSUM_W - 1)) - 1'b1;
  localparam logic signed [SUM_W-1:0] GSUM_MIN   = -(SUM_W'(1) <<< (GSUM_W - 1));
  localparam logic [MAG_SUM_W-1:0]    MAG_MAX    = (MAG_SUM_W'(1) << MAG_W) - 1'b1;
  localparam logic [WPROD_SUM_W-1:0]  WPROD_MAX  = (WPROD_SUM_W'(1) << WPROD_W) - 1'b1;
  localparam logic [TOTAL_W-1:0]      OUT_MAX    = (TOTAL_W'(1) << OUT_W) - 1'b1;
  localparam logic [ASSIGN_W-1:0]     ASSIGN_OFF = '1;

  // ---------------------------------------------------------------- marker pipeline
  // The marker runs every cycle, with or without a pixel, so that the start
  // of a tile reaches the active copies even in idle cycles.
  logic [21:3] stage_valid;
  logic [21:3] stage_sot;
  logic [21:3] stage_eol;
  logic [16:3] stage_start;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
      stage_start <= '0;
    end else begin
      stage_valid <= {stage_valid[20:3], mark_valid};
      stage_start <= {stage_start[15:3], mark_start};
    end
  end

  always_ff @(posedge clk) begin
    stage_sot <= {stage_sot[20:3], mark_sot};
    stage_eol <= {stage_eol[20:3], mark_eol};
  end

  // ---------------------------------------------------------------- c13 term registers
  logic [TERMS-1:0] term_clk;
  logic signed [COL_W-1:0] c13_i [TERMS];
  logic signed [COL_W-1:0] c13_q [TERMS];

  for (genvar k = 0; k < TERMS; k++) begin : g_input
    logic [COL_W-1:0] input_i;
    logic [COL_W-1:0] input_q;

    hrre_clock_gate u_term_gate (
      .clk         (clk),
      .enable      (term_valid[k]),
      .test_enable (scan_en),
      .gated_clk   (term_clk[k])
    );

    always_ff @(posedge term_clk[k]) begin
      input_i <= term_i[k];
      input_q <= term_q[k];
    end

    assign c13_i[k] = input_i;
    assign c13_q[k] = input_q;
  end

  // ---------------------------------------------------------------- c13 active assignment
  logic assign_clk;
  logic [ASSIGN_W-1:0] assign_active [TERMS];

  hrre_clock_gate u_assign_gate (
    .clk         (clk),
    .enable      (stage_start[12] | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (assign_clk)
  );

  always_ff @(posedge assign_clk) begin
    for (int k = 0; k < TERMS; k++) begin
      if (!reset_n) begin
        assign_active[k] <= ASSIGN_OFF;
      end else begin
        assign_active[k] <= assign_next[k];
      end
    end
  end

  // ---------------------------------------------------------------- c14 masked half sums
  logic c14_clk;
  logic [GROUPS-1:0][TERMS-1:0] member;
  logic signed [PART_W-1:0] part_i [GROUPS][2];
  logic signed [PART_W-1:0] part_q [GROUPS][2];
  logic signed [PART_W-1:0] c14_i  [GROUPS][2];
  logic signed [PART_W-1:0] c14_q  [GROUPS][2];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int k = 0; k < TERMS; k++) begin
        member[g][k] = assign_active[k] == ASSIGN_W'(g);
      end
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int h = 0; h < 2; h++) begin
        part_i[g][h] = '0;
        part_q[g][h] = '0;
        for (int j = 0; j < HALF_TERMS; j++) begin
          part_i[g][h] = part_i[g][h] + (member[g][h * HALF_TERMS + j] ? PART_W'(c13_i[h * HALF_TERMS + j]) : '0);
          part_q[g][h] = part_q[g][h] + (member[g][h * HALF_TERMS + j] ? PART_W'(c13_q[h * HALF_TERMS + j]) : '0);
        end
      end
    end
  end

  hrre_clock_gate u_c14_gate (
    .clk         (clk),
    .enable      (stage_valid[13]),
    .test_enable (scan_en),
    .gated_clk   (c14_clk)
  );

  always_ff @(posedge c14_clk) begin
    c14_i <= part_i;
    c14_q <= part_q;
  end

  // ---------------------------------------------------------------- c15 group sums
  logic c15_clk;
  logic signed [SUM_W-1:0]  total_i [GROUPS];
  logic signed [SUM_W-1:0]  total_q [GROUPS];
  logic signed [GSUM_W-1:0] group_i [GROUPS];
  logic signed [GSUM_W-1:0] group_q [GROUPS];
  logic signed [GSUM_W-1:0] c15_i   [GROUPS];
  logic signed [GSUM_W-1:0] c15_q   [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      total_i[g] = SUM_W'(c14_i[g][0]) + SUM_W'(c14_i[g][1]);
      total_q[g] = SUM_W'(c14_q[g][0]) + SUM_W'(c14_q[g][1]);

      if (total_i[g] > GSUM_MAX) begin
        group_i[g] = GSUM_MAX[GSUM_W-1:0];
      end else if (total_i[g] < GSUM_MIN) begin
        group_i[g] = GSUM_MIN[GSUM_W-1:0];
      end else begin
        group_i[g] = total_i[g][GSUM_W-1:0];
      end

      if (total_q[g] > GSUM_MAX) begin
        group_q[g] = GSUM_MAX[GSUM_W-1:0];
      end else if (total_q[g] < GSUM_MIN) begin
        group_q[g] = GSUM_MIN[GSUM_W-1:0];
      end else begin
        group_q[g] = total_q[g][GSUM_W-1:0];
      end
    end
  end

  hrre_clock_gate u_c15_gate (
    .clk         (clk),
    .enable      (stage_valid[14]),
    .test_enable (scan_en),
    .gated_clk   (c15_clk)
  );

  always_ff @(posedge c15_clk) begin
    c15_i <= group_i;
    c15_q <= group_q;
  end

  // ---------------------------------------------------------------- c16 square partial products
  // Each square is split at bit 9 into high^2 * 2^18 + high * low * 2^10 +
  // low^2. The low square stays below 2^18, so the two squares pack into one
  // word and need no adder. Bit 1 of a square is always 0, and bit 0 of the
  // low squares cannot carry past it, so neither is stored.
  logic c16_clk;
  logic signed [GSUM_W-SQ_SPLIT-1:0] high_i        [GROUPS];
  logic signed [GSUM_W-SQ_SPLIT-1:0] high_q        [GROUPS];
  logic signed [SQ_SPLIT:0]          low_i         [GROUPS];
  logic signed [SQ_SPLIT:0]          low_q         [GROUPS];
  logic [SQ_HIGH_W-1:0]              square_high_i [GROUPS];
  logic [SQ_HIGH_W-1:0]              square_high_q [GROUPS];
  logic [SQ_LOW_W-1:0]               square_low_i  [GROUPS];
  logic [SQ_LOW_W-1:0]               square_low_q  [GROUPS];
  logic signed [GSUM_W-1:0]          cross_i       [GROUPS];
  logic signed [GSUM_W-1:0]          cross_q       [GROUPS];
  logic [SQ_HIGH_W-2:0]              c16_high_i    [GROUPS];
  logic [SQ_HIGH_W-2:0]              c16_high_q    [GROUPS];
  logic [SQ_LOW_W-3:0]               c16_low_i     [GROUPS];
  logic [SQ_LOW_W-3:0]               c16_low_q     [GROUPS];
  logic signed [GSUM_W-1:0]          c16_cross_i   [GROUPS];
  logic signed [GSUM_W-1:0]          c16_cross_q   [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      high_i[g]        = c15_i[g][GSUM_W-1:SQ_SPLIT];
      high_q[g]        = c15_q[g][GSUM_W-1:SQ_SPLIT];
      low_i[g]         = {1'b0, c15_i[g][SQ_SPLIT-1:0]};
      low_q[g]         = {1'b0, c15_q[g][SQ_SPLIT-1:0]};

      square_high_i[g] = SQ_HIGH_W'(high_i[g] * high_i[g]);
      square_high_q[g] = SQ_HIGH_W'(high_q[g] * high_q[g]);
      square_low_i[g]  = SQ_LOW_W'(low_i[g] * low_i[g]);
      square_low_q[g]  = SQ_LOW_W'(low_q[g] * low_q[g]);
      cross_i[g]       = high_i[g] * low_i[g];
      cross_q[g]       = high_q[g] * low_q[g];
    end
  end

  hrre_clock_gate u_c16_gate (
    .clk         (clk),
    .enable      (stage_valid[15]),
    .test_enable (scan_en),
    .gated_clk   (c16_clk)
  );

  always_ff @(posedge c16_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      c16_high_i[g]  <= {square_high_i[g][SQ_HIGH_W-1:2], square_high_i[g][0]};
      c16_high_q[g]  <= {square_high_q[g][SQ_HIGH_W-1:2], square_high_q[g][0]};
      c16_low_i[g]   <= square_low_i[g][SQ_LOW_W-1:2];
      c16_low_q[g]   <= square_low_q[g][SQ_LOW_W-1:2];
      c16_cross_i[g] <= cross_i[g];
      c16_cross_q[g] <= cross_q[g];
    end
  end

  // ---------------------------------------------------------------- c17 squared magnitude
  logic c17_clk;
  logic [SQ_OUTER_W-1:0]       outer_i           [GROUPS];
  logic [SQ_OUTER_W-1:0]       outer_q           [GROUPS];
  logic signed [MAG_SUM_W-1:0] magnitude_sum     [GROUPS];
  logic [MAG_SUM_W-1:0]        magnitude_rounded [GROUPS];
  logic [MAG_W-1:0]            magnitude         [GROUPS];
  logic [MAG_W-1:0]            c17_magnitude     [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      outer_i[g] = {c16_high_i[g][SQ_HIGH_W-2:1], 1'b0, c16_high_i[g][0], c16_low_i[g], 2'b00};
      outer_q[g] = {c16_high_q[g][SQ_HIGH_W-2:1], 1'b0, c16_high_q[g][0], c16_low_q[g], 2'b00};

      magnitude_sum[g] = MAG_SUM_W'(outer_i[g])
                       + MAG_SUM_W'(outer_q[g])
                       + ((MAG_SUM_W'(c16_cross_i[g]) + MAG_SUM_W'(c16_cross_q[g])) <<< (SQ_SPLIT + 1))
                       + (MAG_SUM_W'(1) << (MAG_SHIFT - 1));
      magnitude_rounded[g] = magnitude_sum[g] >> MAG_SHIFT;

      if (magnitude_rounded[g] > MAG_MAX) begin
        magnitude[g] = MAG_MAX[MAG_W-1:0];
      end else begin
        magnitude[g] = magnitude_rounded[g][MAG_W-1:0];
      end
    end
  end

  hrre_clock_gate u_c17_gate (
    .clk         (clk),
    .enable      (stage_valid[16]),
    .test_enable (scan_en),
    .gated_clk   (c17_clk)
  );

  always_ff @(posedge c17_clk) begin
    c17_magnitude <= magnitude;
  end

  // ---------------------------------------------------------------- c17 active weights
  logic weight_clk;
  logic [WEIGHT_W-1:0] weight_active [GROUPS];

  hrre_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (stage_start[16] | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (!reset_n) begin
        weight_active[g] <= '0;
      end else begin
        weight_active[g] <= weight_next[g];
      end
    end
  end

  // ---------------------------------------------------------------- c18 weight partial products
  // The magnitude is split at the rounding bit of the product. Below that
  // bit nothing is added to the low product, so its low bits never reach the
  // result and only its top bits are stored.
  logic c18_clk;
  logic [W_HIGH_W-1:0] weight_high [GROUPS];
  logic [W_LOW_W-1:0]  weight_low  [GROUPS];
  logic [W_HIGH_W-1:0] c18_high    [GROUPS];
  logic [W_TOP_W-1:0]  c18_low     [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      weight_high[g] = W_HIGH_W'(c17_magnitude[g][MAG_W-1:W_SPLIT]) * W_HIGH_W'(weight_active[g]);
      weight_low[g]  = W_LOW_W'(c17_magnitude[g][W_SPLIT-1:0]) * W_LOW_W'(weight_active[g]);
    end
  end

  hrre_clock_gate u_c18_gate (
    .clk         (clk),
    .enable      (stage_valid[17]),
    .test_enable (scan_en),
    .gated_clk   (c18_clk)
  );

  always_ff @(posedge c18_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      c18_high[g] <= weight_high[g];
      c18_low[g]  <= weight_low[g][W_LOW_W-1:W_SPLIT];
    end
  end

  // ---------------------------------------------------------------- c19 weighted terms
  logic c19_clk;
  logic [WPROD_SUM_W-1:0] weighted_sum     [GROUPS];
  logic [WPROD_SUM_W-1:0] weighted_rounded [GROUPS];
  logic [WPROD_W-1:0]     weighted         [GROUPS];
  logic [WPROD_W-1:0]     c19_weighted     [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      weighted_sum[g]     = WPROD_SUM_W'(c18_high[g]) + WPROD_SUM_W'(c18_low[g]) + 1'b1;
      weighted_rounded[g] = weighted_sum[g] >> 1;

      if (weighted_rounded[g] > WPROD_MAX) begin
        weighted[g] = WPROD_MAX[WPROD_W-1:0];
      end else begin
        weighted[g] = weighted_rounded[g][WPROD_W-1:0];
      end
    end
  end

  hrre_clock_gate u_c19_gate (
    .clk         (clk),
    .enable      (stage_valid[18]),
    .test_enable (scan_en),
    .gated_clk   (c19_clk)
  );

  always_ff @(posedge c19_clk) begin
    c19_weighted <= weighted;
  end

  // ---------------------------------------------------------------- c20 triple sums
  logic c20_clk;
  logic [TRIPLE_W-1:0] triple     [2];
  logic [TRIPLE_W-1:0] c20_triple [2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      triple[h] = '0;
      for (int j = 0; j < HALF_GROUPS; j++) begin
        triple[h] = triple[h] + TRIPLE_W'(c19_weighted[h * HALF_GROUPS + j]);
      end
    end
  end

  hrre_clock_gate u_c20_gate (
    .clk         (clk),
    .enable      (stage_valid[19]),
    .test_enable (scan_en),
    .gated_clk   (c20_clk)
  );

  always_ff @(posedge c20_clk) begin
    c20_triple <= triple;
  end

  // ---------------------------------------------------------------- c21 intensity
  logic c21_clk;
  logic [TOTAL_W-1:0] total;
  logic [TOTAL_W-1:0] total_rounded;
  logic [OUT_W-1:0]   intensity;

  always_comb begin
    total         = TOTAL_W'(c20_triple[0]) + TOTAL_W'(c20_triple[1]) + (TOTAL_W'(1) << (OUT_SHIFT - 1));
    total_rounded = total >> OUT_SHIFT;

    if (total_rounded > OUT_MAX) begin
      intensity = OUT_MAX[OUT_W-1:0];
    end else begin
      intensity = total_rounded[OUT_W-1:0];
    end
  end

  hrre_clock_gate u_c21_gate (
    .clk         (clk),
    .enable      (stage_valid[20]),
    .test_enable (scan_en),
    .gated_clk   (c21_clk)
  );

  always_ff @(posedge c21_clk) begin
    result_data <= intensity;
  end

  // ---------------------------------------------------------------- result marker
  assign result_valid = stage_valid[21];
  assign result_sot   = stage_sot[21];
  assign result_eol   = stage_eol[21];

endmodule
