// ============================================================================
// hrre_col_pass.sv
// Complex column filter over the buffered row results
// ============================================================================

module hrre_col_pass
  import hrre_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        scan_en,

  input  logic                        column_issue,
  input  logic [LB_DATA_W-1:0]        line_word,
  input  logic [2*ROW_W-1:0]          row_result,

  input  logic [TAPS-1:0][COEF_W-1:0] coef_i,
  input  logic [TAPS-1:0][COEF_W-1:0] coef_q,

  output logic                        term_valid,
  output logic [COL_W-1:0]            term_i,
  output logic [COL_W-1:0]            term_q
);

  localparam int PRODUCT_W  = COEF_W + ROW_W;
  localparam int TERM_W     = PRODUCT_W + 1;
  localparam int NORTH_TAPS = (TAPS + 1) / 2;
  localparam int SOUTH_TAPS = TAPS - NORTH_TAPS;
  localparam int NORTH_W    = TERM_W + $clog2(NORTH_TAPS);
  localparam int SOUTH_W    = TERM_W + $clog2(SOUTH_TAPS);
  localparam int TOTAL_W    = TERM_W + $clog2(TAPS + 1);
  localparam int SHIFTED_W  = TOTAL_W - COL_SHIFT;

  localparam logic signed [TOTAL_W-1:0]   ROUND_HALF = TOTAL_W'(1) <<< (COL_SHIFT - 1);
  localparam logic signed [SHIFTED_W-1:0] COL_MAX    = SHIFTED_W'((1 << (COL_W - 1)) - 1);
  localparam logic signed [SHIFTED_W-1:0] COL_MIN    = -SHIFTED_W'(1 << (COL_W - 1));

  logic                        stage2_valid;
  logic                        stage3_valid;
  logic                        stage4_valid;

  logic                        product_clk;
  logic                        part_clk;
  logic                        total_clk;
  logic                        term_clk;

  logic signed [ROW_W-1:0]     tap_i [TAPS];
  logic signed [ROW_W-1:0]     tap_q [TAPS];

  logic signed [PRODUCT_W-1:0] product_ii [TAPS];
  logic signed [PRODUCT_W-1:0] product_qq [TAPS];
  logic signed [PRODUCT_W-1:0] product_iq [TAPS];
  logic signed [PRODUCT_W-1:0] product_qi [TAPS];
  logic signed [NORTH_W-1:0]   north_sum_i;
  logic signed [NORTH_W-1:0]   north_sum_q;
  logic signed [SOUTH_W-1:0]   south_sum_i;
  logic signed [SOUTH_W-1:0]   south_sum_q;
  logic signed [NORTH_W-1:0]   north_i;
  logic signed [NORTH_W-1:0]   north_q;
  logic signed [SOUTH_W-1:0]   south_i;
  logic signed [SOUTH_W-1:0]   south_q;
  logic signed [TOTAL_W-1:0]   total_i;
  logic signed [TOTAL_W-1:0]   total_q;
  logic signed [SHIFTED_W-1:0] shifted_i;
  logic signed [SHIFTED_W-1:0] shifted_q;
  logic signed [COL_W-1:0]     result_i;
  logic signed [COL_W-1:0]     result_q;

  // ---------------------------------------------------------------- stage valids
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      term_valid   <= 1'b0;
    end else begin
      stage2_valid <= column_issue;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      term_valid   <= stage4_valid;
    end
  end

  // ---------------------------------------------------------------- column taps
  // Tap 0 is the oldest row, in the top slice of the line word.
  always_comb begin
    for (int tap = 0; tap < LB_ROWS; tap++) begin
      tap_i[tap] = line_word[(LB_ROWS - 1 - tap) * 2 * ROW_W +: ROW_W];
      tap_q[tap] = line_word[(LB_ROWS - 1 - tap) * 2 * ROW_W + ROW_W +: ROW_W];
    end
    tap_i[TAPS-1] = row_result[ROW_W-1:0];
    tap_q[TAPS-1] = row_result[2*ROW_W-1:ROW_W];
  end

  // ---------------------------------------------------------------- products
  hrre_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (column_issue),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      product_ii[tap] <= PRODUCT_W'($signed(coef_i[tap])) * PRODUCT_W'(tap_i[tap]);
      product_qq[tap] <= PRODUCT_W'($signed(coef_q[tap])) * PRODUCT_W'(tap_q[tap]);
      product_iq[tap] <= PRODUCT_W'($signed(coef_i[tap])) * PRODUCT_W'(tap_q[tap]);
      product_qi[tap] <= PRODUCT_W'($signed(coef_q[tap])) * PRODUCT_W'(tap_i[tap]);
    end
  end

  // ---------------------------------------------------------------- complex partial sums
  hrre_clock_gate u_part_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (part_clk)
  );

  always_comb begin
    north_sum_i = '0;
    north_sum_q = '0;
    for (int tap = 0; tap < NORTH_TAPS; tap++) begin
      north_sum_i += NORTH_W'(product_ii[tap]) - NORTH_W'(product_qq[tap]);
      north_sum_q += NORTH_W'(product_iq[tap]) + NORTH_W'(product_qi[tap]);
    end

    south_sum_i = '0;
    south_sum_q = '0;
    for (int tap = NORTH_TAPS; tap < TAPS; tap++) begin
      south_sum_i += SOUTH_W'(product_ii[tap]) - SOUTH_W'(product_qq[tap]);
      south_sum_q += SOUTH_W'(product_iq[tap]) + SOUTH_W'(product_qi[tap]);
    end
  end

  always_ff @(posedge part_clk) begin
    north_i <= north_sum_i;
    north_q <= north_sum_q;
    south_i <= south_sum_i;
    south_q <= south_sum_q;
  end

  // ---------------------------------------------------------------- column sum and rounding
  hrre_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (stage3_valid),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total_i <= TOTAL_W'(north_i) + TOTAL_W'(south_i) + ROUND_HALF;
    total_q <= TOTAL_W'(north_q) + TOTAL_W'(south_q) + ROUND_HALF;
  end

  // ---------------------------------------------------------------- shift and saturation
  assign shifted_i = SHIFTED_W'(total_i >>> COL_SHIFT);
  assign shifted_q = SHIFTED_W'(total_q >>> COL_SHIFT);

  always_comb begin
    if (shifted_i > COL_MAX) begin
      result_i = COL_W'(COL_MAX);
    end else if (shifted_i < COL_MIN) begin
      result_i = COL_W'(COL_MIN);
    end else begin
      result_i = COL_W'(shifted_i);
    end

    if (shifted_q > COL_MAX) begin
      result_q = COL_W'(COL_MAX);
    end else if (shifted_q < COL_MIN) begin
      result_q = COL_W'(COL_MIN);
    end else begin
      result_q = COL_W'(shifted_q);
    end
  end

  // ---------------------------------------------------------------- term registers
  // The terms are cleared whenever term_valid is low, so the gate also runs
  // in the cycle after the last term and through the reset.
  hrre_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (stage4_valid | term_valid | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge term_clk) begin
    if (stage4_valid && reset_n) begin
      term_i <= result_i;
      term_q <= result_q;
    end else begin
      term_i <= '0;
      term_q <= '0;
    end
  end

endmodule
