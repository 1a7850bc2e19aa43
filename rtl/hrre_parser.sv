// ============================================================================
// hrre_parser.sv
// Beat classification, tile framing and packet decode
// ============================================================================

module hrre_parser
  import hrre_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  input  logic                  beat_valid,
  input  logic [15:0]           beat_data,
  input  logic                  beat_sot,

  output logic                  cov_valid,
  output logic [PIXEL_W-1:0]    cov_pixel,
  output logic                  cov_sot,
  output logic                  cov_eol,

  output logic [TERMS-1:0]      cfg_valid,
  output logic [CFG_ADDR_W-1:0] cfg_addr,
  output logic [COEF_W-1:0]     cfg_data,

  output logic                  weight_write,
  output logic                  assign_write,
  output logic [3:0]            write_item,
  output logic [WEIGHT_W-1:0]   write_data,
  output logic                  config_copy,

  output logic                  mark_valid,
  output logic                  mark_sot,
  output logic                  mark_eol,
  output logic                  mark_start
);

  localparam int POS_W  = $clog2(TILE_SIZE);
  localparam int ITEM_W = 5;
  localparam int EDGE   = 2 * HALO;

  logic              pixel;
  logic              header;
  logic              data_word;
  logic              start;
  logic              accept;

  logic              in_tile;
  logic [POS_W-1:0]  line;
  logic [POS_W-1:0]  column;
  logic [POS_W-1:0]  line_pos;
  logic [POS_W-1:0]  column_pos;
  logic              last_column;
  logic              last_pixel;
  logic              interior;
  logic              first_output;

  logic              packet_open;
  logic [5:0]        target;
  logic [ITEM_W-1:0] count;
  logic [ITEM_W-1:0] item;
  logic [ITEM_W-1:0] item_next;
  logic              write;
  logic              row_target;
  logic              column_target;
  logic              coef_write;
  logic [TERMS-1:0]  coef_select;

  logic              pixel_clk;
  logic              coef_clk;

  // ---------------------------------------------------------------- beat classes
  assign pixel     = beat_valid & ~beat_data[15];
  assign header    = beat_valid &  beat_data[15] &  beat_data[14];
  assign data_word = beat_valid &  beat_data[15] & ~beat_data[14];
  assign start     = pixel & beat_sot;
  assign accept    = start | (pixel & in_tile);

  // ---------------------------------------------------------------- pixel position
  assign line_pos     = start ? '0 : line;
  assign column_pos   = start ? '0 : column;
  assign last_column  = &column_pos;
  assign last_pixel   = last_column & (&line_pos);
  assign interior     = (line_pos >= POS_W'(EDGE)) & (column_pos >= POS_W'(EDGE));
  assign first_output = (line_pos == POS_W'(EDGE)) & (column_pos == POS_W'(EDGE));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_tile <= 1'b0;
      line    <= '0;
      column  <= '0;
    end else if (accept) begin
      in_tile <= ~last_pixel;
      line    <= line_pos + POS_W'(last_column);
      column  <= column_pos + 1'b1;
    end
  end

  // ---------------------------------------------------------------- packet state
  assign write     = data_word & packet_open;
  assign item_next = item + 1'b1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      packet_open <= 1'b0;
      target      <= '0;
      count       <= '0;
      item        <= '0;
    end else if (header) begin
      packet_open <= beat_data[4:0] != '0;
      target      <= beat_data[13:8];
      count       <= beat_data[4:0];
      item        <= '0;
    end else if (start) begin
      packet_open <= 1'b0;
    end else if (write) begin
      packet_open <= item_next != count;
      item        <= item_next;
    end
  end

  // ---------------------------------------------------------------- write decode
  assign row_target    = target < 6'(TERMS);
  assign column_target = (target >= 6'(TARGET_COL)) & (target < 6'(TARGET_COL + TERMS));
  assign coef_write    = write & (row_target | column_target) & (item < ITEM_W'(COEFS));

  always_comb begin
    for (int k = 0; k < TERMS; k++) begin
      coef_select[k] = coef_write & (target[3:0] == 4'(k));
    end
  end

  assign weight_write = write & (target == 6'(TARGET_WEIGHT)) & (item < ITEM_W'(GROUPS));
  assign assign_write = write & (target == 6'(TARGET_ASSIGN)) & (item < ITEM_W'(TERMS));
  assign write_item   = item[3:0];
  assign write_data   = beat_data[WEIGHT_W-1:0];
  assign config_copy  = start;

  // ---------------------------------------------------------------- valid registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cov_valid  <= 1'b0;
      mark_valid <= 1'b0;
      cfg_valid  <= '0;
    end else begin
      cov_valid  <= accept;
      mark_valid <= accept & interior;
      cfg_valid  <= coef_select;
    end
  end

  // ---------------------------------------------------------------- pixel register
  hrre_clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    cov_pixel <= beat_data[PIXEL_W-1:0];
    cov_sot   <= start;
    cov_eol   <= last_column;
    mark_sot  <= first_output;
  end

  // ---------------------------------------------------------------- coefficient register
  hrre_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (coef_write),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    cfg_addr <= {column_target, item};
    cfg_data <= beat_data[COEF_W-1:0];
  end

  // ---------------------------------------------------------------- marker
  assign mark_eol   = cov_eol;
  assign mark_start = cov_valid & cov_sot;

endmodule
