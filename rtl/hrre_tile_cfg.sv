// ============================================================================
// hrre_tile_cfg.sv
// Row and column coefficient banks of one tile
// ============================================================================

module hrre_tile_cfg
  import hrre_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        scan_en,

  input  logic                        write_valid,
  input  logic [CFG_ADDR_W-1:0]       write_addr,
  input  logic [COEF_W-1:0]           write_data,
  input  logic                        tile_start,

  output logic [TAPS-1:0][COEF_W-1:0] row_coef_i,
  output logic [TAPS-1:0][COEF_W-1:0] row_coef_q,
  output logic [TAPS-1:0][COEF_W-1:0] col_coef_i,
  output logic [TAPS-1:0][COEF_W-1:0] col_coef_q
);

  localparam int ITEM_W            = CFG_ADDR_W - 1;
  localparam int ROW_PRODUCT_STAGE = 1;
  localparam int COL_PRODUCT_STAGE = 5;

  logic                         column_bank;
  logic [ITEM_W-1:0]            item;
  logic                         item_known;
  logic                         row_write;
  logic                         col_write;

  logic [COL_PRODUCT_STAGE:1]   marker;
  logic                         row_load;
  logic                         col_load;

  logic                         row_shadow_clk;
  logic                         col_shadow_clk;
  logic                         row_next_clk;
  logic                         col_next_clk;
  logic                         row_active_clk;
  logic                         col_active_clk;

  logic [COEFS-1:0][COEF_W-1:0] row_shadow;
  logic [COEFS-1:0][COEF_W-1:0] col_shadow;
  logic [COEFS-1:0][COEF_W-1:0] row_next;
  logic [COEFS-1:0][COEF_W-1:0] col_next;
  logic [COEFS-1:0][COEF_W-1:0] row_active;
  logic [COEFS-1:0][COEF_W-1:0] col_active;

  // ---------------------------------------------------------------- write decode
  assign column_bank = write_addr[CFG_ADDR_W-1];
  assign item        = write_addr[ITEM_W-1:0];
  assign item_known  = item < ITEM_W'(COEFS);
  assign row_write   = write_valid & item_known & ~column_bank;
  assign col_write   = write_valid & item_known & column_bank;

  // ---------------------------------------------------------------- start-of-tile marker
  // The marker moves every cycle, with or without a pixel, so that it
  // stays level with the pixel that started the tile.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      marker <= '0;
    end else begin
      marker <= {marker[COL_PRODUCT_STAGE-1:1], tile_start};
    end
  end

  // Each active copy loads while the marker sits in the product register of
  // its pass, so the first pixels of a tile still multiply with the old
  // copy. This is harmless because row results begin at column 2 * HALO
  // and column results at line 2 * HALO.
  assign row_load = marker[ROW_PRODUCT_STAGE];
  assign col_load = marker[COL_PRODUCT_STAGE];

  // ---------------------------------------------------------------- clock gates
  hrre_clock_gate u_row_shadow_gate (
    .clk         (clk),
    .enable      (row_write | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (row_shadow_clk)
  );

  hrre_clock_gate u_col_shadow_gate (
    .clk         (clk),
    .enable      (col_write | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (col_shadow_clk)
  );

  hrre_clock_gate u_row_next_gate (
    .clk         (clk),
    .enable      (tile_start | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (row_next_clk)
  );

  hrre_clock_gate u_col_next_gate (
    .clk         (clk),
    .enable      (tile_start | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (col_next_clk)
  );

  hrre_clock_gate u_row_active_gate (
    .clk         (clk),
    .enable      (row_load | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (row_active_clk)
  );

  hrre_clock_gate u_col_active_gate (
    .clk         (clk),
    .enable      (col_load | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (col_active_clk)
  );

  // ---------------------------------------------------------------- shadow copies
  always_ff @(posedge row_shadow_clk) begin
    if (!reset_n) begin
      row_shadow <= '0;
    end else begin
      for (int index = 0; index < COEFS; index++) begin
        if (row_write && item == ITEM_W'(index)) begin
          row_shadow[index] <= write_data;
        end
      end
    end
  end

  always_ff @(posedge col_shadow_clk) begin
    if (!reset_n) begin
      col_shadow <= '0;
    end else begin
      for (int index = 0; index < COEFS; index++) begin
        if (col_write && item == ITEM_W'(index)) begin
          col_shadow[index] <= write_data;
        end
      end
    end
  end

  // ---------------------------------------------------------------- next copies
  always_ff @(posedge row_next_clk) begin
    if (!reset_n) begin
      row_next <= '0;
    end else begin
      row_next <= row_shadow;
    end
  end

  always_ff @(posedge col_next_clk) begin
    if (!reset_n) begin
      col_next <= '0;
    end else begin
      col_next <= col_shadow;
    end
  end

  // ---------------------------------------------------------------- active copies
  always_ff @(posedge row_active_clk) begin
    if (!reset_n) begin
      row_active <= '0;
    end else begin
      row_active <= row_next;
    end
  end

  always_ff @(posedge col_active_clk) begin
    if (!reset_n) begin
      col_active <= '0;
    end else begin
      col_active <= col_next;
    end
  end

  // ---------------------------------------------------------------- tap order
  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      row_coef_i[tap] = row_active[2*tap];
      row_coef_q[tap] = row_active[2*tap+1];
      col_coef_i[tap] = col_active[2*tap];
      col_coef_q[tap] = col_active[2*tap+1];
    end
  end

endmodule
