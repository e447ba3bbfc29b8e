`timescale 1ps/1fs

module occ_pulse_monitor #(
  parameter NAME = "lnk",
  parameter real FUNC_HIGH = 500.0,        // ps
  parameter real SCAN_HIGH = 5000.0        // ps
) (
  input wire       clk_out,
  input wire       clk_func,
  input wire       clk_scan,
  input wire [1:0] mode,
  input wire       armed
);

  localparam real TOLERANCE = 1.0;         // ps, covers the 1 fs rounding of half periods
  localparam REPORTED = 8;

  integer fast [0:2];
  integer scan [0:2];
  integer func_edges [0:2];
  integer scan_edges [0:2];
  integer runts;
  integer odd;
  integer unknown;
  real    narrowest;
  real    func_rise;
  real    scan_rise;
  real    rise_time;
  real    last_fast;                       // rise of the latest fast pulse
  real    before_fast;                     // rise of the one before it
  reg     high;
  reg [1:0] rise_mode;
  real    width;
  integer index;

  initial begin
    for (index = 0; index < 3; index = index + 1) begin
      fast[index] = 0;
      scan[index] = 0;
      func_edges[index] = 0;
      scan_edges[index] = 0;
    end
    runts = 0;
    odd = 0;
    unknown = 0;
    narrowest = FUNC_HIGH;
    func_rise = -1.0;
    scan_rise = -1.0;
    last_fast = -1.0;
    before_fast = -1.0;
    high = 1'b0;
  end

  always @(posedge clk_func) begin
    func_rise = $realtime;
    if (armed) func_edges[mode] = func_edges[mode] + 1;
  end

  always @(posedge clk_scan) begin
    scan_rise = $realtime;
    if (armed) scan_edges[mode] = scan_edges[mode] + 1;
  end

  // PULSE CLASSES
  always @(clk_out) begin
    if (!armed) begin
      high = 1'b0;
    end else if (clk_out === 1'b1) begin
      rise_time = $realtime;
      rise_mode = mode;
      high = 1'b1;
    end else if (clk_out === 1'b0) begin
      if (high) begin
        width = $realtime - rise_time;
        if (width > FUNC_HIGH - TOLERANCE && width < FUNC_HIGH + TOLERANCE && rise_time == func_rise) begin
          fast[rise_mode] = fast[rise_mode] + 1;
          before_fast = last_fast;
          last_fast = rise_time;
        end else if (width > SCAN_HIGH - TOLERANCE && width < SCAN_HIGH + TOLERANCE && rise_time == scan_rise) begin
          scan[rise_mode] = scan[rise_mode] + 1;
        end else if (width < FUNC_HIGH - TOLERANCE) begin
          runts = runts + 1;
          if (width < narrowest) narrowest = width;
          if (runts <= REPORTED)
            $display("INFO %0s runt of %0.3f ps rising at %0.3f ps", NAME, width, rise_time);
        end else begin
          odd = odd + 1;
          if (odd <= REPORTED)
            $display("INFO %0s pulse of %0.3f ps rising at %0.3f ps matches neither clock", NAME, width, rise_time);
        end
      end
      high = 1'b0;
    end else begin
      unknown = unknown + 1;
      high = 1'b0;
      if (unknown <= REPORTED)
        $display("INFO %0s clock is %b at %0.3f ps", NAME, clk_out, $realtime);
    end
  end

endmodule


module occ_pulses_tb;

  localparam real LNK_HALF = 444.4445;     // ps
  localparam real FAB_HALF = 500.0;
  localparam real RING_HALF = 2000.0;
  localparam real SCAN_HALF = 5000.0;

  localparam [1:0] FUNC = 2'd0;
  localparam [1:0] SHIFT = 2'd1;
  localparam [1:0] CAPTURE = 2'd2;

  reg clk_lnk = 1'b0;
  reg clk_fab = 1'b0;
  reg clk_ring = 1'b0;
  reg clk_scan = 1'b0;
  reg rst_lnk_n = 1'b0;
  reg rst_fab_n = 1'b0;
  reg rst_ring_n = 1'b0;
  reg test_mode = 1'b0;
  reg scan_en = 1'b0;
  reg test_occ_go = 1'b0;
  reg test_occ_sel = 1'b0;
  reg armed = 1'b0;

  wire [1:0] mode = !test_mode ? FUNC : scan_en ? SHIFT : CAPTURE;
  wire lnk_out;
  wire fab_out;

  integer seed;
  integer windows;
  integer changes;
  integer checks = 0;
  integer failures = 0;
  integer lnk_windows = 0;
  integer fab_windows = 0;

  seamark_tl dut (
    .clk_lnk      (clk_lnk),
    .clk_fab      (clk_fab),
    .clk_ring     (clk_ring),
    .clk_scan     (clk_scan),
    .rst_lnk_n    (rst_lnk_n),
    .rst_fab_n    (rst_fab_n),
    .rst_ring_n   (rst_ring_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .test_occ_go  (test_occ_go),
    .test_occ_sel (test_occ_sel),
    .scan_in      (16'h0000)
  );

  // The runner names the output pin of each controller's test mux here.
  `include "occ_probes.vh"

  occ_pulse_monitor #(.NAME("lnk"), .FUNC_HIGH(LNK_HALF), .SCAN_HIGH(SCAN_HALF)) lnk_monitor (
    .clk_out  (lnk_out),
    .clk_func (clk_lnk),
    .clk_scan (clk_scan),
    .mode     (mode),
    .armed    (armed)
  );

  occ_pulse_monitor #(.NAME("fab"), .FUNC_HIGH(FAB_HALF), .SCAN_HIGH(SCAN_HALF)) fab_monitor (
    .clk_out  (fab_out),
    .clk_func (clk_fab),
    .clk_scan (clk_scan),
    .mode     (mode),
    .armed    (armed)
  );

  function real random_ps(input real limit);
    random_ps = limit * ($unsigned($random(seed)) % 1000000) / 1000000.0;
  endfunction

  task check(input ok, input [8*160-1:0] text);
    begin
      checks = checks + 1;
      if (ok) begin
        $display("PASS %0s", text);
      end else begin
        failures = failures + 1;
        $display("FAIL %0s", text);
      end
    end
  endtask

  // CLOCKS
  // Each clock starts at a random phase, so the runs differ by seed.
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("windows=%d", windows)) windows = 3;
    if (!$value$plusargs("changes=%d", changes)) changes = 40;
    $display("INFO seed %0d, %0d windows per controller, %0d mode changes", seed, windows, changes);
  end

  initial begin
    #1;
    #(random_ps(2.0 * LNK_HALF));
    forever begin
      clk_lnk = 1'b1;
      #(LNK_HALF);
      clk_lnk = 1'b0;
      #(LNK_HALF);
    end
  end

  initial begin
    #1;
    #(random_ps(2.0 * FAB_HALF));
    forever begin
      clk_fab = 1'b1;
      #(FAB_HALF);
      clk_fab = 1'b0;
      #(FAB_HALF);
    end
  end

  initial begin
    #1;
    #(random_ps(2.0 * RING_HALF));
    forever begin
      clk_ring = 1'b1;
      #(RING_HALF);
      clk_ring = 1'b0;
      #(RING_HALF);
    end
  end

  initial begin
    #1;
    #(random_ps(2.0 * SCAN_HALF));
    forever begin
      clk_scan = 1'b1;
      #(SCAN_HALF);
      clk_scan = 1'b0;
      #(SCAN_HALF);
    end
  end

  // MODE CHANGES
  // A mode pin moves only while the clocks it selects are low. scan_en moves
  // while clk_scan is low, at any phase of the fast clocks, and test_mode
  // while clk_lnk, clk_fab and clk_scan are all low.
  task set_scan_en(input value);
    begin
      #(random_ps(2000.0));
      while (clk_scan !== 1'b0) #(random_ps(1000.0));
      scan_en = value;
    end
  endtask

  task set_test_mode(input value);
    begin
      #(random_ps(2000.0));
      while (clk_lnk !== 1'b0 || clk_fab !== 1'b0 || clk_scan !== 1'b0) #(random_ps(1000.0));
      test_mode = value;
    end
  endtask

  // SHIFT
  // test_occ_go is pulsed during shift and must start nothing. It is low
  // again well before scan_en falls, so no rise is left in the synchronizers.
  task shift(input select);
    begin
      set_scan_en(1'b1);
      if (!test_mode) set_test_mode(1'b1);
      test_occ_sel = select;
      repeat (2) @(negedge clk_scan);
      #(random_ps(4000.0));
      test_occ_go = 1'b1;
      repeat (2) @(negedge clk_scan);
      #(random_ps(4000.0));
      test_occ_go = 1'b0;
      repeat (3) @(negedge clk_scan);
      set_scan_en(1'b0);
    end
  endtask

  // CAPTURE WINDOW
  integer lnk_before;
  integer fab_before;
  integer lnk_count;
  integer fab_count;
  real    gap;
  real    period;
  reg [8*160-1:0] text;

  task capture(input select);
    begin
      lnk_before = lnk_monitor.fast[CAPTURE];
      fab_before = fab_monitor.fast[CAPTURE];
      #(2000.0 + random_ps(10000.0));
      test_occ_go = 1'b1;
      #(30000.0);
      test_occ_go = 1'b0;
      #(10000.0);
      lnk_count = lnk_monitor.fast[CAPTURE] - lnk_before;
      fab_count = fab_monitor.fast[CAPTURE] - fab_before;
      if (select) begin
        fab_windows = fab_windows + 1;
        gap = fab_count == 2 ? fab_monitor.last_fast - fab_monitor.before_fast : 0.0;
        period = 2.0 * FAB_HALF;
        $sformat(text, "fab window %0d: %0d fab pulses %0.3f ps apart, %0d lnk pulses",
          fab_windows, fab_count, gap, lnk_count);
        check(fab_count == 2 && lnk_count == 0 && gap > period - 1.0 && gap < period + 1.0, text);
      end else begin
        lnk_windows = lnk_windows + 1;
        gap = lnk_count == 2 ? lnk_monitor.last_fast - lnk_monitor.before_fast : 0.0;
        period = 2.0 * LNK_HALF;
        $sformat(text, "lnk window %0d: %0d lnk pulses %0.3f ps apart, %0d fab pulses",
          lnk_windows, lnk_count, gap, fab_count);
        check(lnk_count == 2 && fab_count == 0 && gap > period - 1.0 && gap < period + 1.0, text);
      end
    end
  endtask

  // TOTALS
  // Taken in capture with no window open, so every pulse has ended.
  task totals(input [8*16-1:0] stage);
    begin
      $sformat(text, "%0s: lnk %0d runts, %0d odd pulses, %0d unknown; fab %0d, %0d, %0d",
        stage, lnk_monitor.runts, lnk_monitor.odd, lnk_monitor.unknown,
        fab_monitor.runts, fab_monitor.odd, fab_monitor.unknown);
      check(lnk_monitor.runts == 0 && lnk_monitor.odd == 0 && lnk_monitor.unknown == 0 &&
            fab_monitor.runts == 0 && fab_monitor.odd == 0 && fab_monitor.unknown == 0, text);
      $sformat(text, "%0s: func passes %0d of %0d lnk and %0d of %0d fab edges, no scan pulse",
        stage, lnk_monitor.fast[FUNC], lnk_monitor.func_edges[FUNC],
        fab_monitor.fast[FUNC], fab_monitor.func_edges[FUNC]);
      check(lnk_monitor.fast[FUNC] == lnk_monitor.func_edges[FUNC] && lnk_monitor.func_edges[FUNC] > 0 &&
            fab_monitor.fast[FUNC] == fab_monitor.func_edges[FUNC] && fab_monitor.func_edges[FUNC] > 0 &&
            lnk_monitor.scan[FUNC] == 0 && fab_monitor.scan[FUNC] == 0, text);
      $sformat(text, "%0s: shift passes %0d and %0d of %0d clk_scan edges, %0d and %0d fast pulses",
        stage, lnk_monitor.scan[SHIFT], fab_monitor.scan[SHIFT], lnk_monitor.scan_edges[SHIFT],
        lnk_monitor.fast[SHIFT], fab_monitor.fast[SHIFT]);
      check(lnk_monitor.scan[SHIFT] == lnk_monitor.scan_edges[SHIFT] && lnk_monitor.scan_edges[SHIFT] > 0 &&
            fab_monitor.scan[SHIFT] == fab_monitor.scan_edges[SHIFT] &&
            lnk_monitor.fast[SHIFT] == 0 && fab_monitor.fast[SHIFT] == 0, text);
      $sformat(text, "%0s: capture passes %0d lnk pulses in %0d windows, %0d fab in %0d, %0d scan pulses",
        stage, lnk_monitor.fast[CAPTURE], lnk_windows, fab_monitor.fast[CAPTURE], fab_windows,
        lnk_monitor.scan[CAPTURE] + fab_monitor.scan[CAPTURE]);
      check(lnk_monitor.fast[CAPTURE] == 2 * lnk_windows && fab_monitor.fast[CAPTURE] == 2 * fab_windows &&
            lnk_monitor.scan[CAPTURE] == 0 && fab_monitor.scan[CAPTURE] == 0, text);
    end
  endtask

  // SEQUENCE
  integer step;
  integer lnk_runts;
  integer fab_runts;

  initial begin
    #1;

    // Reset in func
    #(20000.0 + random_ps(1000.0));
    rst_lnk_n = 1'b1;
    #(random_ps(1000.0));
    rst_fab_n = 1'b1;
    #(random_ps(1000.0));
    rst_ring_n = 1'b1;
    #(10000.0);
    @(negedge clk_lnk);
    armed = 1'b1;
    #(40000.0);

    // Directed windows
    for (step = 0; step < windows; step = step + 1) begin
      shift(1'b0);
      capture(1'b0);
      shift(1'b1);
      capture(1'b1);
    end
    totals("directed");

    // Random mode changes
    for (step = 0; step < changes; step = step + 1) begin
      if ($unsigned($random(seed)) % 5 < 3) set_scan_en(!scan_en);
      else set_test_mode(!test_mode);
      #(5000.0 + random_ps(35000.0));
    end
    set_scan_en(1'b0);
    set_test_mode(1'b1);
    #(10000.0);
    totals("random");

    // Outside the rule
    // test_mode now moves at any phase of the fast clocks. A plain mux must
    // then pass runts, so they are counted for the record and fail nothing.
    lnk_runts = lnk_monitor.runts;
    fab_runts = fab_monitor.runts;
    for (step = 0; step < changes; step = step + 1) begin
      #(5000.0 + random_ps(5000.0));
      test_mode = !test_mode;
    end
    $display("INFO outside the rule: %0d test_mode changes at any phase gave %0d lnk and %0d fab runts",
      changes, lnk_monitor.runts - lnk_runts, fab_monitor.runts - fab_runts);

    $display("DONE %0d checks, %0d failed", checks, failures);
    $finish(0);
  end

endmodule
