`timescale 1ps/1fs

// Stands in for every SDFHx* master. The kit's model has no clock-to-QN
// delay, so in a zero-delay run a flop behind a deeper clock path (an ICG or
// more buffers) would take its neighbour's new value. QN lags the clock by
// 10 ps here. A clock edge through an unknown level makes QN unknown unless
// the flop would keep its value, as in the kit's model.
//
// Icarus evaluates a table as a primitive, where an always block would wake
// a process on each clock edge of each of the 35,000 flops. The table gives
// QN the inverse of SI with SE at 1, of D with SE at 0, and with SE unknown
// only where SI and D agree. A clock at z counts as unknown, which no gate
// output in the netlist can be.
primitive scan_shift_state (qn, clk, se, si, d);
  output qn;
  reg    qn;
  input  clk, se, si, d;

  table
  // clk  se    si    d     : qn : next
    (01)  1     0     ?     : ?  : 1;
    (01)  1     1     ?     : ?  : 0;
    (01)  0     ?     0     : ?  : 1;
    (01)  0     ?     1     : ?  : 0;
    (01)  x     0     0     : ?  : 1;
    (01)  x     1     1     : ?  : 0;
    (0x)  1     0     ?     : 1  : -;
    (0x)  1     1     ?     : 0  : -;
    (0x)  0     ?     0     : 1  : -;
    (0x)  0     ?     1     : 0  : -;
    (0x)  x     0     0     : 1  : -;
    (0x)  x     1     1     : 0  : -;
    (x1)  1     0     ?     : 1  : -;
    (x1)  1     1     ?     : 0  : -;
    (x1)  0     ?     0     : 1  : -;
    (x1)  0     ?     1     : 0  : -;
    (x1)  x     0     0     : 1  : -;
    (x1)  x     1     1     : 0  : -;
    (?0)  ?     ?     ?     : ?  : -;
    (1x)  ?     ?     ?     : ?  : -;
    ?     (??)  ?     ?     : ?  : -;
    ?     ?     (??)  ?     : ?  : -;
    ?     ?     ?     (??)  : ?  : -;
  endtable
endprimitive


module scan_shift_flop (
  output wire QN,
  input wire D,
  input wire SE,
  input wire SI,
  input wire CLK
);

  scan_shift_state #10 state (QN, CLK, SE, SI, D);

endmodule


module scan_shift_tb;

  localparam real LNK_HALF = 444.4445;     // ps
  localparam real FAB_HALF = 500.0;
  localparam real RING_HALF = 2000.0;
  localparam real SCAN_HALF = 5000.0;
  localparam CHAINS = 16;
  localparam WALK = 64;                    // bits in each walking segment
  localparam REPORTED = 4;                 // mismatches shown for each chain

  // The runner gives LONGEST and the 32-bit LENGTHS of the chains here.
  `include "scan_chains.vh"

  localparam RANDOM = LONGEST + 64;
  localparam CYCLES = 2 * WALK + RANDOM + LONGEST;

  // Shift mode throughout, with every reset released.
  reg         clk_lnk = 1'b0;
  reg         clk_fab = 1'b0;
  reg         clk_ring = 1'b0;
  reg         clk_scan = 1'b0;
  reg         rst_lnk_n = 1'b1;
  reg         rst_fab_n = 1'b1;
  reg         rst_ring_n = 1'b1;
  reg         test_mode = 1'b1;
  reg         scan_en = 1'b1;
  reg         test_occ_go = 1'b0;
  reg         test_occ_sel = 1'b0;
  reg  [15:0] scan_in = 16'h0000;
  wire [15:0] scan_out;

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
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CLOCKS
  always #(LNK_HALF) clk_lnk = ~clk_lnk;
  always #(FAB_HALF) clk_fab = ~clk_fab;
  always #(RING_HALF) clk_ring = ~clk_ring;
  always #(SCAN_HALF) clk_scan = ~clk_scan;

  // PATTERN
  // A walking one in zeros, a walking zero in ones, then random bits, the
  // same stream for every chain at its own delay.
  reg [15:0] stream [0:CYCLES-1];
  integer    seed;
  integer    cycle;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    $display("INFO seed %0d, %0d shifts, longest chain %0d flops", seed, CYCLES, LONGEST);
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      if (cycle < WALK)
        stream[cycle] = cycle == WALK / 2 ? 16'hffff : 16'h0000;
      else if (cycle < 2 * WALK)
        stream[cycle] = cycle == WALK + WALK / 2 ? 16'h0000 : 16'hffff;
      else
        stream[cycle] = $random(seed);
    end
  end

  // SHIFT AND COMPARE
  // After shift edge N the output of a chain of L flops shows the bit that
  // went in at edge N - L + 1, inverted when L is odd. Earlier bits come
  // from the chain's unknown start and are not compared.
  integer chain;
  integer length;
  integer checked [0:CHAINS-1];
  integer wrong [0:CHAINS-1];
  integer unknown [0:CHAINS-1];
  integer first [0:CHAINS-1];
  integer failures = 0;
  reg     expected;

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      checked[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
      first[chain] = -1;
    end
    #1;
    scan_in = stream[0];

    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(posedge clk_scan);
      @(negedge clk_scan);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        length = LENGTHS[32*chain +: 32];
        if (cycle + 1 >= length) begin
          expected = stream[cycle + 1 - length][chain] ^ length[0];
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== expected) begin
            wrong[chain] = wrong[chain] + 1;
            if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) unknown[chain] = unknown[chain] + 1;
            if (first[chain] < 0) first[chain] = cycle;
            if (wrong[chain] <= REPORTED)
              $display("INFO chain %0d after shift %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                expected);
          end
        end
      end
      if (cycle + 1 < CYCLES) scan_in = stream[cycle + 1];
    end

    // RESULTS
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length = LENGTHS[32*chain +: 32];
      if (wrong[chain] == 0 && checked[chain] == CYCLES - length + 1) begin
        $display("PASS chain %0d: %0d flops, %0s, %0d bits out as shifted in", chain, length,
          length[0] ? "inverting" : "not inverting", checked[chain]);
      end else begin
        failures = failures + 1;
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong (%0d unknown), first after shift %0d", chain,
          length, wrong[chain], checked[chain], unknown[chain], first[chain]);
      end
    end
    $display("DONE %0d checks, %0d failed", CHAINS, failures);
    $finish(0);
  end

endmodule
