// ============================================================================
// hrre_tile.sv
// Renderer tile, row pass, line buffer control and column pass
// ============================================================================

module hrre_tile
  import hrre_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  cov_valid,
  input  logic [PIXEL_W-1:0]    cov_pixel,
  input  logic                  cov_sot,
  // Framing is by pixel count, so the end-of-line flag is not read.
  // verilator lint_off UNUSEDSIGNAL
  input  logic                  cov_eol,
  // verilator lint_on UNUSEDSIGNAL

  input  logic                  cfg_valid,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [COEF_W-1:0]     cfg_data,

  output logic                  lb_rd_en,
  output logic [LB_ADDR_W-1:0]  lb_rd_addr,
  input  logic [LB_DATA_W-1:0]  lb_rd_data,
  output logic                  lb_wr_en,
  output logic [LB_ADDR_W-1:0]  lb_wr_addr,
  output logic [LB_DATA_W-1:0]  lb_wr_data,

  output logic                  term_valid,
  output logic [COL_W-1:0]      term_i,
  output logic [COL_W-1:0]      term_q,

  input  logic                  scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]            scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]            scan_out
);

  logic                        reset_n;
  logic                        cov_clk;
  logic                        cfg_clk;

  logic                        pixel_valid;
  logic [PIXEL_W-1:0]          pixel;
  logic                        pixel_sot;
  logic                        tile_start;

  logic                        write_valid;
  logic [CFG_ADDR_W-1:0]       write_addr;
  logic [COEF_W-1:0]           write_data;

  logic [TAPS-1:0][COEF_W-1:0] row_coef_i;
  logic [TAPS-1:0][COEF_W-1:0] row_coef_q;
  logic [TAPS-1:0][COEF_W-1:0] col_coef_i;
  logic [TAPS-1:0][COEF_W-1:0] col_coef_q;

  logic                        row_issue;
  logic [3:1]                  row_stage_valid;
  logic [2*ROW_W-1:0]          row_result;
  logic                        column_issue;
  logic [LB_DATA_W-1:0]        line_word;

  // ---------------------------------------------------------------- tile reset
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ---------------------------------------------------------------- input valid registers
  // The input valids take the port reset, one cycle ahead of the tile
  // reset, so that the beat of the first cycle with rst_n high is kept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      pixel_valid <= cov_valid;
      write_valid <= cfg_valid;
    end
  end

  // ---------------------------------------------------------------- coverage input register
  hrre_clock_gate u_cov_gate (
    .clk         (clk),
    .enable      (cov_valid),
    .test_enable (scan_en),
    .gated_clk   (cov_clk)
  );

  always_ff @(posedge cov_clk) begin
    pixel     <= cov_pixel;
    pixel_sot <= cov_sot;
  end

  assign tile_start = pixel_valid & pixel_sot;

  // ---------------------------------------------------------------- configuration input register
  hrre_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (cfg_valid),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    write_addr <= cfg_addr;
    write_data <= cfg_data;
  end

  // ---------------------------------------------------------------- coefficients
  hrre_tile_cfg u_tile_cfg (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .write_valid (write_valid),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .tile_start  (tile_start),
    .row_coef_i  (row_coef_i),
    .row_coef_q  (row_coef_q),
    .col_coef_i  (col_coef_i),
    .col_coef_q  (col_coef_q)
  );

  // ---------------------------------------------------------------- row pass
  hrre_row_pass u_row_pass (
    .clk         (clk),
    .scan_en     (scan_en),
    .pixel_valid (pixel_valid),
    .pixel       (pixel),
    .row_issue   (row_issue),
    .stage_valid (row_stage_valid),
    .coef_i      (row_coef_i),
    .coef_q      (row_coef_q),
    .row_result  (row_result)
  );

  // ---------------------------------------------------------------- line buffer control
  hrre_line_ctrl u_line_ctrl (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .pixel_valid  (pixel_valid),
    .pixel_sot    (pixel_sot),
    .row_issue    (row_issue),
    .row_valid    (row_stage_valid),
    .row_result   (row_result),
    .column_issue (column_issue),
    .line_word    (line_word),
    .lb_rd_en     (lb_rd_en),
    .lb_rd_addr   (lb_rd_addr),
    .lb_rd_data   (lb_rd_data),
    .lb_wr_en     (lb_wr_en),
    .lb_wr_addr   (lb_wr_addr),
    .lb_wr_data   (lb_wr_data)
  );

  // ---------------------------------------------------------------- column pass
  hrre_col_pass u_col_pass (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .column_issue (column_issue),
    .line_word    (line_word),
    .row_result   (row_result),
    .coef_i       (col_coef_i),
    .coef_q       (col_coef_q),
    .term_valid   (term_valid),
    .term_i       (term_i),
    .term_q       (term_q)
  );

  // ---------------------------------------------------------------- scan
  assign scan_out = '0;

endmodule
