// ============================================================================
// hrre_row_pass.sv
// Complex row filter over the current coverage line
// ============================================================================

module hrre_row_pass
  import hrre_pkg::*;
(
  input  logic                        clk,
  input  logic                        scan_en,

  input  logic                        pixel_valid,
  input  logic [PIXEL_W-1:0]          pixel,
  input  logic                        row_issue,
  input  logic [3:1]                  stage_valid,

  input  logic [TAPS-1:0][COEF_W-1:0] coef_i,
  input  logic [TAPS-1:0][COEF_W-1:0] coef_q,

  output logic [2*ROW_W-1:0]          row_result
);

  localparam int PRODUCT_W  = COEF_W + PIXEL_W;
  localparam int WEST_TAPS  = (TAPS + 1) / 2;
  localparam int EAST_TAPS  = TAPS - WEST_TAPS;
  localparam int WEST_W     = PRODUCT_W + $clog2(WEST_TAPS);
  localparam int EAST_W     = PRODUCT_W + $clog2(EAST_TAPS);
  localparam int TOTAL_W    = PRODUCT_W + $clog2(TAPS + 1);
  localparam int SHIFTED_W  = TOTAL_W - ROW_SHIFT;

  localparam logic signed [TOTAL_W-1:0]   ROUND_HALF = TOTAL_W'(1) <<< (ROW_SHIFT - 1);
  localparam logic signed [SHIFTED_W-1:0] ROW_MAX    = SHIFTED_W'((1 << (ROW_W - 1)) - 1);
  localparam logic signed [SHIFTED_W-1:0] ROW_MIN    = -SHIFTED_W'(1 << (ROW_W - 1));

  logic                        window_clk;
  logic                        product_clk;
  logic                        part_clk;
  logic                        total_clk;
  logic                        result_clk;

  logic [PIXEL_W-1:0]          history [TAPS-1];
  logic [PIXEL_W-1:0]          window  [TAPS];

  logic signed [PRODUCT_W-1:0] product_i [TAPS];
  logic signed [PRODUCT_W-1:0] product_q [TAPS];
  logic signed [WEST_W-1:0]    west_sum_i;
  logic signed [WEST_W-1:0]    west_sum_q;
  logic signed [EAST_W-1:0]    east_sum_i;
  logic signed [EAST_W-1:0]    east_sum_q;
  logic signed [WEST_W-1:0]    west_i;
  logic signed [WEST_W-1:0]    west_q;
  logic signed [EAST_W-1:0]    east_i;
  logic signed [EAST_W-1:0]    east_q;
  logic signed [TOTAL_W-1:0]   total_i;
  logic signed [TOTAL_W-1:0]   total_q;
  logic signed [SHIFTED_W-1:0] shifted_i;
  logic signed [SHIFTED_W-1:0] shifted_q;
  logic signed [ROW_W-1:0]     result_i;
  logic signed [ROW_W-1:0]     result_q;

  // ---------------------------------------------------------------- pixel window
  hrre_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (pixel_valid),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int tap = 0; tap < TAPS - 2; tap++) begin
      history[tap] <= history[tap+1];
    end
    history[TAPS-2] <= pixel;
  end

  always_comb begin
    for (int tap = 0; tap < TAPS - 1; tap++) begin
      window[tap] = history[tap];
    end
    window[TAPS-1] = pixel;
  end

  // ---------------------------------------------------------------- products
  hrre_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (row_issue),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      product_i[tap] <= PRODUCT_W'($signed(coef_i[tap])) * PRODUCT_W'($signed({1'b0, window[tap]}));
      product_q[tap] <= PRODUCT_W'($signed(coef_q[tap])) * PRODUCT_W'($signed({1'b0, window[tap]}));
    end
  end

  // ---------------------------------------------------------------- partial sums
  hrre_clock_gate u_part_gate (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (part_clk)
  );

  always_comb begin
    west_sum_i = '0;
    west_sum_q = '0;
    for (int tap = 0; tap < WEST_TAPS; tap++) begin
      west_sum_i += WEST_W'(product_i[tap]);
      west_sum_q += WEST_W'(product_q[tap]);
    end

    east_sum_i = '0;
    east_sum_q = '0;
    for (int tap = WEST_TAPS; tap < TAPS; tap++) begin
      east_sum_i += EAST_W'(product_i[tap]);
      east_sum_q += EAST_W'(product_q[tap]);
    end
  end

  always_ff @(posedge part_clk) begin
    west_i <= west_sum_i;
    west_q <= west_sum_q;
    east_i <= east_sum_i;
    east_q <= east_sum_q;
  end

  // ---------------------------------------------------------------- row sum and rounding
  hrre_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total_i <= TOTAL_W'(west_i) + TOTAL_W'(east_i) + ROUND_HALF;
    total_q <= TOTAL_W'(west_q) + TOTAL_W'(east_q) + ROUND_HALF;
  end

  // ---------------------------------------------------------------- shift and saturation
  assign shifted_i = SHIFTED_W'(total_i >>> ROW_SHIFT);
  assign shifted_q = SHIFTED_W'(total_q >>> ROW_SHIFT);

  always_comb begin
    if (shifted_i > ROW_MAX) begin
      result_i = ROW_W'(ROW_MAX);
    end else if (shifted_i < ROW_MIN) begin
      result_i = ROW_W'(ROW_MIN);
    end else begin
      result_i = ROW_W'(shifted_i);
    end

    if (shifted_q > ROW_MAX) begin
      result_q = ROW_W'(ROW_MAX);
    end else if (shifted_q < ROW_MIN) begin
      result_q = ROW_W'(ROW_MIN);
    end else begin
      result_q = ROW_W'(shifted_q);
    end
  end

  hrre_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (stage_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    row_result <= {result_q, result_i};
  end

endmodule
