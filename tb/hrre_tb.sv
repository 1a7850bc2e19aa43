// ============================================================================
// hrre_tb.sv
// Self-checking bench of the renderer top
// ============================================================================

`timescale 1ns/1ps

module hrre_tb;

  // ---------------------------------------------------------------- sizes
  localparam int STIM_DEPTH    = 1 << 17;
  localparam int EXPECT_DEPTH  = 1 << 16;
  localparam int HEADER_DEPTH  = 8;
  localparam int MAX_TILES     = 16;
  localparam int TILE_PIXELS   = 16384;
  localparam int REPORT_LIMIT  = 12;
  localparam int NO_TILE       = 'hFF;
  localparam int WATCHDOG_SLACK = 2000;

  // ---------------------------------------------------------------- reference tile sizes
  // Lags after the pixel is on cov_* (interface datasheet, sections 2.2 and 8)
  localparam int READ_LAG      = 2;
  localparam int DATA_LAG      = 3;
  localparam int WRITE_LAG     = 6;
  localparam int TERM_LAG      = 9;
  // From in_* to the tile ports (specification, section 4)
  localparam int TILE_DELAY    = 3;
  localparam int HALO          = 2;
  localparam int LINE          = 128;
  localparam int ROW_BANK      = 'h00;
  localparam int COLUMN_BANK   = 'h10;
  localparam int BANK_SIZE     = 10;
  localparam int LANES         = 16;
  localparam int NEVER         = 32'h7fff_ffff;

  // ---------------------------------------------------------------- ports
  logic        clk      = 1'b0;
  logic        rst_n    = 1'b0;
  logic        in_valid = 1'b0;
  logic [15:0] in_data  = '0;
  logic        in_sot   = 1'b0;
  logic        in_eol   = 1'b0;
  logic        out_valid;
  logic [15:0] out_data;
  logic        out_sot;
  logic        out_eol;
  logic        scan_en  = 1'b0;
  logic [27:0] scan_in  = '0;
  logic [27:0] scan_out;

  hrre_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_sot    (in_sot),
    .in_eol    (in_eol),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_sot   (out_sot),
    .out_eol   (out_eol),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ---------------------------------------------------------------- reference tile
  // The bench may not look inside the top, so it keeps a tile of its own and
  // feeds it what the top sends to tile 0, to check the tile's ports.
  logic         tile_rst_n     = 1'b0;
  logic         tile_cov_valid = 1'b0;
  logic [7:0]   tile_cov_pixel = '0;
  logic         tile_cov_sot   = 1'b0;
  logic         tile_cov_eol   = 1'b0;
  logic         tile_cfg_valid = 1'b0;
  logic [5:0]   tile_cfg_addr  = '0;
  logic [9:0]   tile_cfg_data  = '0;
  logic         lb_rd_en;
  logic [6:0]   lb_rd_addr;
  logic [111:0] lb_rd_data;
  logic         lb_wr_en;
  logic [6:0]   lb_wr_addr;
  logic [111:0] lb_wr_data;
  logic         term_valid;
  logic [15:0]  term_i;
  logic [15:0]  term_q;
  logic [1:0]   tile_scan_out;
  logic [111:0] line_buffer [LINE];

  hrre_tile u_reference_tile (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .cov_valid  (tile_cov_valid),
    .cov_pixel  (tile_cov_pixel),
    .cov_sot    (tile_cov_sot),
    .cov_eol    (tile_cov_eol),
    .cfg_valid  (tile_cfg_valid),
    .cfg_addr   (tile_cfg_addr),
    .cfg_data   (tile_cfg_data),
    .lb_rd_en   (lb_rd_en),
    .lb_rd_addr (lb_rd_addr),
    .lb_rd_data (lb_rd_data),
    .lb_wr_en   (lb_wr_en),
    .lb_wr_addr (lb_wr_addr),
    .lb_wr_data (lb_wr_data),
    .term_valid (term_valid),
    .term_i     (term_i),
    .term_q     (term_q),
    .scan_en    (1'b0),
    .scan_in    (2'b00),
    .scan_out   (tile_scan_out)
  );

  // line buffer with the macro's registered read
  always @(posedge clk) begin
    if (lb_rd_en) begin
      lb_rd_data <= line_buffer[lb_rd_addr];
    end
    if (lb_wr_en) begin
      line_buffer[lb_wr_addr] <= lb_wr_data;
    end
  end

  // ---------------------------------------------------------------- case files
  // stim word       {rst_n, in_valid, in_sot, in_eol, in_data[15:0]}
  // expected beat   {tile[7:0] at 55:48, sot at 41, eol at 40, data at 39:24, source cycle at 23:0}
  // header          cycles, beats, tiles, first pixel, last pixel, bound, latency
  logic [19:0] stim     [STIM_DEPTH];
  logic [63:0] expected [EXPECT_DEPTH];
  logic [31:0] header   [HEADER_DEPTH];

  string test_name   = "";
  real   period_ns   = 0.709;
  real   high_ns     = 0.354;
  real   low_ns      = 0.355;
  real   drive_ns    = 0.177;
  bit    clock_on    = 1'b0;
  bit    finished    = 1'b0;

  int    cycles      = 0;
  int    beats       = 0;
  int    tiles       = 0;
  int    first_pixel = 0;
  int    last_pixel  = 0;
  int    bound       = 0;
  int    latency     = 0;
  int    check_start = 0;

  int    next_beat   = 0;
  int    errors      = 0;
  int    latency_max = 0;
  bit    tile_ok     [MAX_TILES];

  // ---------------------------------------------------------------- reference tile state
  // Framing and open packet of the top, and one lane per cycle of the pixel at cov_*
  bit           stream_open   = 1'b0;
  int           stream_pos    = 0;
  bit           packet_open   = 1'b0;
  int           packet_target = 0;
  int           packet_count  = 0;
  int           packet_item   = 0;
  int           tile_start    = 0;
  bit           lane_pixel    [LANES];
  bit           lane_column   [LANES];
  bit           lane_window   [LANES];
  int           lane_place    [LANES];
  int           lane_cut      [LANES];
  logic [111:0] lane_read     [LANES];

  // ---------------------------------------------------------------- clock
  initial begin : clock_gen
    wait (clock_on);
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------- reporting
  function automatic void mismatch(int cycle, string text);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("MISMATCH %s cycle %0d: %s", test_name, cycle, text);
    end
  endfunction

  function automatic void lose_tile(logic [63:0] entry);
    int tile;
    tile = int'(entry[55:48]);
    if (tile != NO_TILE && tile < MAX_TILES) begin
      tile_ok[tile] = 1'b0;
    end
  endfunction

  function automatic string describe(logic [63:0] entry);
    return $sformatf("data %0d sot %0b eol %0b (beat of cycle %0d)",
                     entry[39:24], entry[41], entry[40], entry[23:0]);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      // The simulator stops at the first $error, so the verdict is printed first.
      $display("%s: %0d mismatches", test_name, errors);
      $display("BENCH FAIL");
      $error("%s failed with %0d mismatches", test_name, errors);
    end
    finished = 1'b1;
    $finish;
  endtask

  // ---------------------------------------------------------------- stimulus
  task automatic drive(int cycle);
    logic [19:0] word;
    word     = stim[cycle];
    rst_n    = word[19];
    in_valid = word[18];
    in_sot   = word[17];
    in_eol   = word[16];
    in_data  = word[15:0];
  endtask

  // ---------------------------------------------------------------- output check
  function automatic bit fits(logic [63:0] entry);
    return out_data == entry[39:24] && out_sot == entry[41] && out_eol == entry[40];
  endfunction

  task automatic check(int cycle);
    logic [63:0] entry;
    int          measured;

    if (cycle < check_start) begin
      return;
    end

    while (next_beat < beats && int'(expected[next_beat][23:0]) + bound < cycle) begin
      mismatch(cycle, $sformatf("missing beat %0d, %s", next_beat, describe(expected[next_beat])));
      lose_tile(expected[next_beat]);
      next_beat++;
    end

    if (!out_valid) begin
      if (out_data != '0 || out_sot || out_eol) begin
        mismatch(cycle, $sformatf("out_valid low with data %0d sot %0b eol %0b",
                                  out_data, out_sot, out_eol));
      end
      return;
    end

    if (next_beat >= beats) begin
      mismatch(cycle, $sformatf("extra beat data %0d sot %0b eol %0b", out_data, out_sot, out_eol));
      return;
    end

    entry    = expected[next_beat];
    measured = cycle - int'(entry[23:0]);
    if (measured < latency) begin
      mismatch(cycle, $sformatf("beat data %0d sot %0b eol %0b before expected beat %0d, %s",
                                out_data, out_sot, out_eol, next_beat, describe(entry)));
      return;
    end

    // A late beat that fits the following entry exactly stands for a lost one.
    if (measured > latency && next_beat + 1 < beats
        && int'(expected[next_beat + 1][23:0]) + latency == cycle
        && fits(expected[next_beat + 1]) && !fits(entry)) begin
      mismatch(cycle, $sformatf("missing beat %0d, %s", next_beat, describe(entry)));
      lose_tile(entry);
      next_beat++;
      entry    = expected[next_beat];
      measured = latency;
    end

    next_beat++;
    if (measured > latency_max) begin
      latency_max = measured;
    end
    if (!fits(entry)) begin
      mismatch(cycle, $sformatf("got data %0d sot %0b eol %0b, expected beat %0d, %s",
                                out_data, out_sot, out_eol, next_beat - 1, describe(entry)));
      lose_tile(entry);
    end
    if (measured != latency) begin
      mismatch(cycle, $sformatf("latency %0d instead of %0d for beat %0d", measured, latency,
                                next_beat - 1));
    end
  endtask

  // ---------------------------------------------------------------- reference tile feed
  function automatic int lane_of(int cycle);
    return cycle & (LANES - 1);
  endfunction

  // A reset at the tile cuts the lanes of every pixel before it.
  function automatic void take(int cycle, int place);
    int lane;

    lane              = lane_of(cycle);
    lane_pixel[lane]  = 1'b0;
    lane_cut[lane]    = NEVER;
    if (!tile_rst_n) begin
      for (int other = 0; other < LANES; other++) begin
        if (lane_cut[other] > cycle) begin
          lane_cut[other] = cycle;
        end
      end
    end else if (tile_cov_valid) begin
      lane_pixel[lane]  = 1'b1;
      lane_place[lane]  = place;
      lane_column[lane] = place % LINE >= 2 * HALO;
      lane_window[lane] = place % LINE >= 2 * HALO && place / LINE >= 2 * HALO;
    end
  endfunction

  // The top sends only the pixels of a coverage tile, and drops a beat that
  // meets its own reset one cycle after the port.
  task automatic drive_tile(int cycle);
    logic [19:0] word;
    bit          sent;
    bit          framed;

    tile_cov_valid = 1'b0;
    tile_cfg_valid = 1'b0;
    if (cycle < TILE_DELAY) begin
      tile_rst_n = 1'b0;
      take(cycle, 0);
      return;
    end

    word       = stim[cycle - TILE_DELAY];
    sent       = word[19] && stim[cycle - TILE_DELAY + 1][19];
    tile_rst_n = word[19];

    // framing
    framed = 1'b0;
    if (!word[19]) begin
      stream_open = 1'b0;
    end else if (word[18] && !word[15] && (word[17] || stream_open)) begin
      stream_pos  = word[17] ? 0 : stream_pos + 1;
      stream_open = stream_pos < TILE_PIXELS - 1;
      framed      = 1'b1;
    end

    // coefficient packets of term 0
    if (!word[19]) begin
      packet_open = 1'b0;
    end else if (word[18] && word[15] && word[14]) begin
      packet_target = int'(word[13:8]);
      packet_count  = int'(word[4:0]);
      packet_item   = 0;
      packet_open   = packet_count > 0;
    end else if (word[18] && word[15] && packet_open) begin
      if (sent && (packet_target == ROW_BANK || packet_target == COLUMN_BANK)
          && packet_item < BANK_SIZE) begin
        tile_cfg_valid = 1'b1;
        tile_cfg_addr  = {packet_target == COLUMN_BANK, 5'(packet_item)};
        tile_cfg_data  = word[9:0];
      end
      packet_item++;
      packet_open = packet_item < packet_count;
    end else if (word[18] && !word[15] && word[17]) begin
      packet_open = 1'b0;
    end

    // coverage pixel
    tile_cov_valid = sent && framed;
    tile_cov_pixel = word[7:0];
    tile_cov_sot   = word[17];
    tile_cov_eol   = word[16];
    take(cycle, stream_pos);
  endtask

  // ---------------------------------------------------------------- reference tile check
  // A pixel's event in cycle u stands only if the tile's rst_n stayed high to u - 2.
  function automatic bit alive(int lane, int cycle);
    return lane_pixel[lane] && lane_cut[lane] > cycle - 2;
  endfunction

  function automatic int word_of(int lane);
    return lane_place[lane] % LINE - HALO;
  endfunction

  function automatic string pixel_of(int lane);
    return $sformatf("reference tile, pixel (%0d, %0d)", lane_place[lane] / LINE,
                     lane_place[lane] % LINE);
  endfunction

  function automatic void check_tile(int cycle);
    int lane;

    if (cycle < tile_start + 2) begin
      return;
    end

    // read of the pixel's word
    lane = lane_of(cycle - READ_LAG);
    if (alive(lane, cycle) && lane_column[lane]
        && (!lb_rd_en || int'(lb_rd_addr) != word_of(lane))) begin
      mismatch(cycle, $sformatf("%s: read en %0b word %0d, expected word %0d", pixel_of(lane),
                                lb_rd_en, lb_rd_addr, word_of(lane)));
    end

    lane = lane_of(cycle - DATA_LAG);
    lane_read[lane] = lb_rd_data;

    // write back of the shifted word
    lane = lane_of(cycle - WRITE_LAG);
    if (lb_wr_en && !(alive(lane, cycle) && lane_column[lane])) begin
      mismatch(cycle, $sformatf("reference tile: write of word %0d that no pixel calls for",
                                lb_wr_addr));
    end else if (!lb_wr_en && alive(lane, cycle) && lane_column[lane]) begin
      mismatch(cycle, $sformatf("%s: write of word %0d missing", pixel_of(lane), word_of(lane)));
    end else if (lb_wr_en) begin
      if (int'(lb_wr_addr) != word_of(lane)) begin
        mismatch(cycle, $sformatf("%s: write to word %0d, expected word %0d", pixel_of(lane),
                                  lb_wr_addr, word_of(lane)));
      end
      if (lb_wr_data[111:28] != lane_read[lane][83:0]) begin
        mismatch(cycle, $sformatf("%s: rows written %h, rows read %h", pixel_of(lane),
                                  lb_wr_data[111:28], lane_read[lane][83:0]));
      end
    end

    // column result
    lane = lane_of(cycle - TERM_LAG);
    if (term_valid && !(alive(lane, cycle) && lane_window[lane])) begin
      mismatch(cycle, $sformatf("reference tile: term_valid, no window done %0d cycles before",
                                TERM_LAG));
    end else if (!term_valid && alive(lane, cycle) && lane_window[lane]) begin
      mismatch(cycle, $sformatf("%s: term_valid missing", pixel_of(lane)));
    end
  endfunction

  // ---------------------------------------------------------------- watchdog
  initial begin : watchdog
    wait (clock_on);
    #(period_ns * (cycles + WATCHDOG_SLACK));
    if (!finished) begin
      $display("%s: watchdog expired", test_name);
      $display("BENCH FAIL");
      $error("%s: watchdog expired", test_name);
      $finish;
    end
  end

  // ---------------------------------------------------------------- run
  initial begin : run
    int good;

    for (int i = 0; i < HEADER_DEPTH; i++) begin
      header[i] = '0;
    end
    for (int i = 0; i < MAX_TILES; i++) begin
      tile_ok[i] = 1'b1;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test=NAME given");
      abort_run();
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.709;
    end
    high_ns  = $floor(period_ns * 500.0) / 1000.0;
    low_ns   = period_ns - high_ns;
    drive_ns = $floor(period_ns * 250.0) / 1000.0;

    $readmemh({"tests/cases/", test_name, "/header.hex"}, header);
    cycles      = int'(header[0]);
    beats       = int'(header[1]);
    tiles       = int'(header[2]);
    first_pixel = int'(header[3]);
    last_pixel  = int'(header[4]);
    bound       = int'(header[5]);
    latency     = int'(header[6]);
    if (cycles == 0 || cycles > STIM_DEPTH || beats > EXPECT_DEPTH || tiles > MAX_TILES
        || latency == 0 || bound < latency) begin
      $display("case %s is missing or does not fit the bench", test_name);
      abort_run();
    end
    $readmemh({"tests/cases/", test_name, "/stim.hex"}, stim, 0, cycles - 1);
    if (beats > 0) begin
      $readmemh({"tests/cases/", test_name, "/expect.hex"}, expected, 0, beats - 1);
    end

    // Outputs are undefined until the second cycle after the first reset.
    check_start = cycles;
    for (int i = cycles - 1; i >= 0; i--) begin
      if (!stim[i][19]) begin
        check_start = i + 2;
      end
    end
    if (check_start >= cycles) begin
      $display("case %s has no reset", test_name);
      abort_run();
    end
    // The tile's checks start two cycles after the first reset reaches its rst_n.
    tile_start = check_start - 2 + TILE_DELAY;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_pixel[lane] = 1'b0;
      lane_cut[lane]   = NEVER;
    end
    $display("%s: %0d cycles, %0d beats, checked from cycle %0d", test_name, cycles, beats,
             check_start);

    drive(0);
    drive_tile(0);
    clock_on = 1'b1;
    for (int cycle = 1; cycle < cycles; cycle++) begin
      @(posedge clk);
      #(drive_ns);
      check(cycle);
      check_tile(cycle);
      drive(cycle);
      drive_tile(cycle);
    end

    while (next_beat < beats) begin
      mismatch(cycles, $sformatf("missing beat %0d, %s", next_beat, describe(expected[next_beat])));
      lose_tile(expected[next_beat]);
      next_beat++;
    end

    $display("FIGURE latency_max_cycles %0d", latency_max);
    if (tiles > 0) begin
      good = 0;
      for (int i = 0; i < tiles; i++) begin
        good += int'(tile_ok[i]);
      end
      $display("FIGURE pixels_per_cycle %.4f",
               real'(TILE_PIXELS * good) / real'(last_pixel - first_pixel + 1));
    end
    finish_run();
  end

  task automatic abort_run();
    errors++;
    finish_run();
  endtask

endmodule
