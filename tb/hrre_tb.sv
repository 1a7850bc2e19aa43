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
    $display("%s: %0d cycles, %0d beats, checked from cycle %0d", test_name, cycles, beats,
             check_start);

    drive(0);
    clock_on = 1'b1;
    for (int cycle = 1; cycle < cycles; cycle++) begin
      @(posedge clk);
      #(drive_ns);
      check(cycle);
      drive(cycle);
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
