// ============================================================================
// hrre_broadcast.sv
// Repeater registers and reset pipeline toward the tiles
// ============================================================================

module hrre_broadcast
  import hrre_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  input  logic                  cov_valid,
  input  logic [PIXEL_W-1:0]    cov_pixel,
  input  logic                  cov_sot,
  input  logic                  cov_eol,
  input  logic [TERMS-1:0]      cfg_valid,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [COEF_W-1:0]     cfg_data,

  output logic                  tile_rst_n,
  output logic                  tile_cov_valid,
  output logic [PIXEL_W-1:0]    tile_cov_pixel,
  output logic                  tile_cov_sot,
  output logic                  tile_cov_eol,
  output logic [TERMS-1:0]      tile_cfg_valid,
  output logic [CFG_ADDR_W-1:0] tile_cfg_addr,
  output logic [COEF_W-1:0]     tile_cfg_data
);

  logic reset_delay_n;
  logic cov_clk;
  logic cfg_clk;

  // ---------------------------------------------------------------- tile reset
  always_ff @(posedge clk) begin
    reset_delay_n <= reset_n;
    tile_rst_n    <= reset_delay_n;
  end

  // ---------------------------------------------------------------- valid registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_cov_valid <= 1'b0;
      tile_cfg_valid <= '0;
    end else begin
      tile_cov_valid <= cov_valid;
      tile_cfg_valid <= cfg_valid;
    end
  end

  // ---------------------------------------------------------------- coverage repeater
  hrre_clock_gate u_cov_gate (
    .clk         (clk),
    .enable      (cov_valid),
    .test_enable (scan_en),
    .gated_clk   (cov_clk)
  );

  always_ff @(posedge cov_clk) begin
    tile_cov_pixel <= cov_pixel;
    tile_cov_sot   <= cov_sot;
    tile_cov_eol   <= cov_eol;
  end

  // ---------------------------------------------------------------- configuration repeater
  hrre_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (|cfg_valid),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    tile_cfg_addr <= cfg_addr;
    tile_cfg_data <= cfg_data;
  end

endmodule
