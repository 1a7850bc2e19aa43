// ============================================================================
// hrre_top.sv
// Renderer top level with twelve term tiles
// ============================================================================

module hrre_top
  import hrre_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [15:0] in_data,
  input  logic        in_sot,
  // Framing counts pixels, so in_eol is never read.
  // verilator lint_off UNUSEDSIGNAL
  input  logic        in_eol,
  // verilator lint_on UNUSEDSIGNAL

  output logic        out_valid,
  output logic [15:0] out_data,
  output logic        out_sot,
  output logic        out_eol,

  input  logic        scan_en,
  // The top chains on scan_in[27:24] are stitched after synthesis.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [27:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [27:0] scan_out
);

  localparam int TILE_SCAN_W = 2;

  // ---------------------------------------------------------------- input port
  logic        reset_n;
  logic        beat_valid;
  logic [15:0] beat_data;
  logic        beat_sot;

  hrre_in_port u_in_port (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_sot     (in_sot),
    .reset_n    (reset_n),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_sot   (beat_sot)
  );

  // ---------------------------------------------------------------- parser
  logic                  cov_valid;
  logic [PIXEL_W-1:0]    cov_pixel;
  logic                  cov_sot;
  logic                  cov_eol;
  logic [TERMS-1:0]      cfg_valid;
  logic [CFG_ADDR_W-1:0] cfg_addr;
  logic [COEF_W-1:0]     cfg_data;
  logic                  weight_write;
  logic                  assign_write;
  logic [3:0]            write_item;
  logic [WEIGHT_W-1:0]   write_data;
  logic                  config_copy;
  logic                  mark_valid;
  logic                  mark_sot;
  logic                  mark_eol;
  logic                  mark_start;

  hrre_parser u_parser (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_sot     (beat_sot),
    .cov_valid    (cov_valid),
    .cov_pixel    (cov_pixel),
    .cov_sot      (cov_sot),
    .cov_eol      (cov_eol),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .weight_write (weight_write),
    .assign_write (assign_write),
    .write_item   (write_item),
    .write_data   (write_data),
    .config_copy  (config_copy),
    .mark_valid   (mark_valid),
    .mark_sot     (mark_sot),
    .mark_eol     (mark_eol),
    .mark_start   (mark_start)
  );

  // ---------------------------------------------------------------- weights and assignment
  logic [GROUPS-1:0][WEIGHT_W-1:0] weight_next;
  logic [TERMS-1:0][ASSIGN_W-1:0]  assign_next;

  hrre_cfg_regs u_cfg_regs (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .weight_write (weight_write),
    .assign_write (assign_write),
    .write_item   (write_item),
    .write_data   (write_data),
    .config_copy  (config_copy),
    .weight_next  (weight_next),
    .assign_next  (assign_next)
  );

  // ---------------------------------------------------------------- broadcast
  logic                  tile_rst_n;
  logic                  tile_cov_valid;
  logic [PIXEL_W-1:0]    tile_cov_pixel;
  logic                  tile_cov_sot;
  logic                  tile_cov_eol;
  logic [TERMS-1:0]      tile_cfg_valid;
  logic [CFG_ADDR_W-1:0] tile_cfg_addr;
  logic [COEF_W-1:0]     tile_cfg_data;

  hrre_broadcast u_broadcast (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .cov_valid      (cov_valid),
    .cov_pixel      (cov_pixel),
    .cov_sot        (cov_sot),
    .cov_eol        (cov_eol),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .tile_rst_n     (tile_rst_n),
    .tile_cov_valid (tile_cov_valid),
    .tile_cov_pixel (tile_cov_pixel),
    .tile_cov_sot   (tile_cov_sot),
    .tile_cov_eol   (tile_cov_eol),
    .tile_cfg_valid (tile_cfg_valid),
    .tile_cfg_addr  (tile_cfg_addr),
    .tile_cfg_data  (tile_cfg_data)
  );

  // ---------------------------------------------------------------- term tiles
  logic [TERMS-1:0]            term_valid;
  logic [TERMS-1:0][COL_W-1:0] term_i;
  logic [TERMS-1:0][COL_W-1:0] term_q;

  for (genvar k = 0; k < TERMS; k++) begin : g_term
    logic                   lb_rd_en;
    logic [LB_ADDR_W-1:0]   lb_rd_addr;
    logic [LB_DATA_W-1:0]   lb_rd_data;
    logic                   lb_wr_en;
    logic [LB_ADDR_W-1:0]   lb_wr_addr;
    logic [LB_DATA_W-1:0]   lb_wr_data;
    // verilator lint_off UNUSEDSIGNAL
    logic [RAM_DATA_W-1:0]  rd_data_hi;
    // verilator lint_on UNUSEDSIGNAL

    hrre_tile u_tile (
      .clk        (clk),
      .rst_n      (tile_rst_n),
      .cov_valid  (tile_cov_valid),
      .cov_pixel  (tile_cov_pixel),
      .cov_sot    (tile_cov_sot),
      .cov_eol    (tile_cov_eol),
      .cfg_valid  (tile_cfg_valid[k]),
      .cfg_addr   (tile_cfg_addr),
      .cfg_data   (tile_cfg_data),
      .lb_rd_en   (lb_rd_en),
      .lb_rd_addr (lb_rd_addr),
      .lb_rd_data (lb_rd_data),
      .lb_wr_en   (lb_wr_en),
      .lb_wr_addr (lb_wr_addr),
      .lb_wr_data (lb_wr_data),
      .term_valid (term_valid[k]),
      .term_i     (term_i[k]),
      .term_q     (term_q[k]),
      .scan_en    (scan_en),
      .scan_in    (scan_in[TILE_SCAN_W*k +: TILE_SCAN_W]),
      .scan_out   (scan_out[TILE_SCAN_W*k +: TILE_SCAN_W])
    );

    hrre_line_ram u_line_ram_lo (
      .clk     (clk),
      .rd_en   (lb_rd_en),
      .rd_addr (lb_rd_addr),
      .rd_data (lb_rd_data[RAM_DATA_W-1:0]),
      .wr_en   (lb_wr_en),
      .wr_addr (lb_wr_addr),
      .wr_data (lb_wr_data[RAM_DATA_W-1:0])
    );

    // The high macro keeps bits 111 to 64 in its low 48 bits and zeros above.
    hrre_line_ram u_line_ram_hi (
      .clk     (clk),
      .rd_en   (lb_rd_en),
      .rd_addr (lb_rd_addr),
      .rd_data (rd_data_hi),
      .wr_en   (lb_wr_en),
      .wr_addr (lb_wr_addr),
      .wr_data ({(2 * RAM_DATA_W - LB_DATA_W)'(0), lb_wr_data[LB_DATA_W-1:RAM_DATA_W]})
    );

    assign lb_rd_data[LB_DATA_W-1:RAM_DATA_W] = rd_data_hi[LB_DATA_W-RAM_DATA_W-1:0];
  end

  assign scan_out[27:TILE_SCAN_W*TERMS] = '0;

  // ---------------------------------------------------------------- reduction
  logic             result_valid;
  logic             result_sot;
  logic             result_eol;
  logic [OUT_W-1:0] result_data;

  hrre_reduce u_reduce (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .mark_valid   (mark_valid),
    .mark_sot     (mark_sot),
    .mark_eol     (mark_eol),
    .mark_start   (mark_start),
    .term_valid   (term_valid),
    .term_i       (term_i),
    .term_q       (term_q),
    .weight_next  (weight_next),
    .assign_next  (assign_next),
    .result_valid (result_valid),
    .result_sot   (result_sot),
    .result_eol   (result_eol),
    .result_data  (result_data)
  );

  // ---------------------------------------------------------------- output
  hrre_out_format u_out_format (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .result_valid (result_valid),
    .result_sot   (result_sot),
    .result_eol   (result_eol),
    .result_data  (result_data),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_sot      (out_sot),
    .out_eol      (out_eol)
  );

endmodule
