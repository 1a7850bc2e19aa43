// ============================================================================
// hrre_line_ctrl.sv
// Pixel counters, stage valids and line-buffer access
// ============================================================================

module hrre_line_ctrl
  import hrre_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  input  logic                 pixel_valid,
  input  logic                 pixel_sot,

  output logic                 row_issue,
  output logic [3:1]           row_valid,
  input  logic [2*ROW_W-1:0]   row_result,
  output logic                 column_issue,
  output logic [LB_DATA_W-1:0] line_word,

  output logic                 lb_rd_en,
  output logic [LB_ADDR_W-1:0] lb_rd_addr,
  input  logic [LB_DATA_W-1:0] lb_rd_data,
  output logic                 lb_wr_en,
  output logic [LB_ADDR_W-1:0] lb_wr_addr,
  output logic [LB_DATA_W-1:0] lb_wr_data
);

  localparam int COUNT_W    = $clog2(TILE_SIZE);
  localparam int KEEP_W     = LB_DATA_W - 2 * ROW_W;

  logic [COUNT_W-1:0]   column_count;
  logic [COUNT_W-1:0]   line_count;
  logic [COUNT_W-1:0]   pixel_column;
  logic [COUNT_W-1:0]   pixel_line;
  logic                 last_column;
  logic                 last_line;

  logic                 stage2_valid;
  logic                 stage3_valid;
  logic                 stage4_valid;

  logic                 read_clk;
  logic                 stage2_clk;
  logic                 stage3_clk;
  logic                 stage4_clk;
  logic                 write_clk;

  logic                 window_full;
  logic                 read_full;
  logic [LB_ADDR_W-1:0] stage2_addr;
  logic                 stage2_full;
  logic [LB_ADDR_W-1:0] stage3_addr;
  logic                 stage3_full;
  logic [LB_DATA_W-1:0] read_word;
  logic [LB_ADDR_W-1:0] stage4_addr;
  logic                 stage4_full;

  // ---------------------------------------------------------------- pixel position
  assign pixel_column = pixel_sot ? '0 : column_count;
  assign pixel_line   = pixel_sot ? '0 : line_count;
  assign last_column  = pixel_column == COUNT_W'(TILE_SIZE - 1);
  assign last_line    = pixel_line == COUNT_W'(TILE_SIZE - 1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      column_count <= '0;
      line_count   <= '0;
    end else if (pixel_valid) begin
      if (last_column) begin
        column_count <= '0;
        line_count   <= last_line ? '0 : pixel_line + 1'b1;
      end else begin
        column_count <= pixel_column + 1'b1;
        line_count   <= pixel_line;
      end
    end
  end

  // Row results start at column 2 * HALO and column results at line 2 * HALO.
  assign row_issue   = pixel_valid & (pixel_column >= COUNT_W'(2 * HALO));
  assign window_full = pixel_line >= COUNT_W'(2 * HALO);

  // ---------------------------------------------------------------- stage valids
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lb_rd_en     <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      lb_wr_en     <= 1'b0;
    end else begin
      lb_rd_en     <= row_issue;
      stage2_valid <= lb_rd_en;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      lb_wr_en     <= stage4_valid;
    end
  end

  assign row_valid    = {stage3_valid, stage2_valid, lb_rd_en};
  assign column_issue = stage4_valid & stage4_full;

  // ---------------------------------------------------------------- read request
  hrre_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (row_issue),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    lb_rd_addr <= LB_ADDR_W'(pixel_column - COUNT_W'(HALO));
    read_full  <= window_full;
  end

  // ---------------------------------------------------------------- macro read cycle
  hrre_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (lb_rd_en),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_addr <= lb_rd_addr;
    stage2_full <= read_full;
  end

  // ---------------------------------------------------------------- read data register
  hrre_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    read_word   <= lb_rd_data;
    stage3_addr <= stage2_addr;
    stage3_full <= stage2_full;
  end

  // ---------------------------------------------------------------- word held for the row result
  hrre_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (stage3_valid),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    line_word   <= read_word;
    stage4_addr <= stage3_addr;
    stage4_full <= stage3_full;
  end

  // ---------------------------------------------------------------- write back
  hrre_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (stage4_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    lb_wr_addr <= stage4_addr;
    lb_wr_data <= {line_word[KEEP_W-1:0], row_result};
  end

endmodule
