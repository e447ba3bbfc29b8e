`timescale 1ps/1fs

module four_state_tb;

  localparam real LNK_HALF = 444.4445;     // ps
  localparam real FAB_HALF = 500.0;
  localparam real RING_HALF = 2000.0;
  localparam real RESET_LENGTH = 256000.0; // 64 clk_ring cycles
  localparam real SETTLE = 400000.0;       // after each release
  localparam CONTROLS = 29;
  localparam OUTPUTS = 42;

  // CLOCKS, RESETS AND TEST PINS
  reg          clk_lnk = 1'b0;
  reg          clk_fab = 1'b0;
  reg          clk_ring = 1'b0;
  reg          clk_scan = 1'b0;              // stopped in func
  reg          rst_lnk_n = 1'b0;
  reg          rst_fab_n = 1'b0;
  reg          rst_ring_n = 1'b0;
  reg          test_mode = 1'b0;
  reg          scan_en = 1'b0;
  reg          test_occ_go = 1'b0;
  reg          test_occ_sel = 1'b0;
  reg  [15:0]  scan_in = 16'h0000;
  wire [15:0]  scan_out;

  // AXI TARGET
  reg          tgt_awvalid = 1'b0;
  wire         tgt_awready;
  reg  [5:0]   tgt_awid = 6'd0;
  reg  [47:0]  tgt_awaddr = 48'd0;
  reg  [7:0]   tgt_awlen = 8'd0;
  reg  [2:0]   tgt_awsize = 3'd5;
  reg  [1:0]   tgt_awburst = 2'd1;
  reg  [5:0]   tgt_awuser = 6'd0;
  reg          tgt_wvalid = 1'b0;
  wire         tgt_wready;
  reg  [255:0] tgt_wdata = 256'd0;
  reg  [31:0]  tgt_wstrb = 32'd0;
  reg          tgt_wlast = 1'b0;
  wire         tgt_bvalid;
  reg          tgt_bready = 1'b1;
  wire [5:0]   tgt_bid;
  wire [1:0]   tgt_bresp;
  reg          tgt_arvalid = 1'b0;
  wire         tgt_arready;
  reg  [5:0]   tgt_arid = 6'd0;
  reg  [47:0]  tgt_araddr = 48'd0;
  reg  [7:0]   tgt_arlen = 8'd0;
  reg  [2:0]   tgt_arsize = 3'd5;
  reg  [1:0]   tgt_arburst = 2'd1;
  wire         tgt_rvalid;
  reg          tgt_rready = 1'b1;
  wire [5:0]   tgt_rid;
  wire [255:0] tgt_rdata;
  wire [1:0]   tgt_rresp;
  wire         tgt_rlast;

  // AXI INITIATOR
  wire         ini_awvalid;
  reg          ini_awready = 1'b1;
  wire [5:0]   ini_awid;
  wire [43:0]  ini_awaddr;
  wire [7:0]   ini_awlen;
  wire [2:0]   ini_awsize;
  wire [1:0]   ini_awburst;
  wire         ini_wvalid;
  reg          ini_wready = 1'b1;
  wire [255:0] ini_wdata;
  wire [31:0]  ini_wstrb;
  wire         ini_wlast;
  reg          ini_bvalid = 1'b0;
  wire         ini_bready;
  reg  [5:0]   ini_bid = 6'd0;
  reg  [1:0]   ini_bresp = 2'd0;
  wire         ini_arvalid;
  reg          ini_arready = 1'b1;
  wire [5:0]   ini_arid;
  wire [43:0]  ini_araddr;
  wire [7:0]   ini_arlen;
  wire [2:0]   ini_arsize;
  wire [1:0]   ini_arburst;
  reg          ini_rvalid = 1'b0;
  wire         ini_rready;
  reg  [5:0]   ini_rid = 6'd0;
  reg  [255:0] ini_rdata = 256'd0;
  reg  [1:0]   ini_rresp = 2'd0;
  reg          ini_rlast = 1'b0;

  // LINK
  wire         lnk_tx_valid;
  wire         lnk_tx_sof;
  wire         lnk_tx_hdr;
  wire         lnk_tx_poison;
  wire [3:0]   lnk_tx_peer;
  wire [1:0]   lnk_tx_tc;
  wire [255:0] lnk_tx_data;
  reg          lnk_tx_credit_valid = 1'b0;
  reg  [3:0]   lnk_tx_credit_peer = 4'd0;
  reg  [1:0]   lnk_tx_credit_tc = 2'd0;
  reg          lnk_rx_valid = 1'b0;
  reg          lnk_rx_sof = 1'b0;
  reg          lnk_rx_hdr = 1'b0;
  reg          lnk_rx_poison = 1'b0;
  reg  [3:0]   lnk_rx_peer = 4'd0;
  reg  [1:0]   lnk_rx_tc = 2'd0;
  reg  [255:0] lnk_rx_data = 256'd0;
  wire         lnk_rx_credit_valid;
  wire [3:0]   lnk_rx_credit_peer;
  wire [1:0]   lnk_rx_credit_tc;

  // RING
  reg          ring_in_valid = 1'b0;
  reg  [63:0]  ring_in_data = 64'd0;
  wire         ring_out_valid;
  wire [63:0]  ring_out_data;
  reg  [5:0]   ring_node_id = 6'd1;

  seamark_tl dut (.*);

  // OUTPUT CLASSES
  // Handshake, framing and credit-valid outputs must be known at every
  // sample after the first release. IDs, responses, last flags and the
  // credit peer are payload of their channel, as are addresses, burst
  // attributes, strobes and data, so they must be known only while the
  // valid named by qualifier is high.
  function [8*24-1:0] output_name(input integer index);
    case (index)
      0: output_name = "tgt_awready";
      1: output_name = "tgt_wready";
      2: output_name = "tgt_bvalid";
      3: output_name = "tgt_bid";
      4: output_name = "tgt_bresp";
      5: output_name = "tgt_arready";
      6: output_name = "tgt_rvalid";
      7: output_name = "tgt_rid";
      8: output_name = "tgt_rresp";
      9: output_name = "tgt_rlast";
      10: output_name = "ini_awvalid";
      11: output_name = "ini_awid";
      12: output_name = "ini_wvalid";
      13: output_name = "ini_wlast";
      14: output_name = "ini_bready";
      15: output_name = "ini_arvalid";
      16: output_name = "ini_arid";
      17: output_name = "ini_rready";
      18: output_name = "lnk_tx_valid";
      19: output_name = "lnk_tx_sof";
      20: output_name = "lnk_tx_hdr";
      21: output_name = "lnk_tx_poison";
      22: output_name = "lnk_tx_peer";
      23: output_name = "lnk_tx_tc";
      24: output_name = "lnk_rx_credit_valid";
      25: output_name = "lnk_rx_credit_peer";
      26: output_name = "lnk_rx_credit_tc";
      27: output_name = "ring_out_valid";
      28: output_name = "scan_out";
      29: output_name = "tgt_rdata";
      30: output_name = "ini_awaddr";
      31: output_name = "ini_awlen";
      32: output_name = "ini_awsize";
      33: output_name = "ini_awburst";
      34: output_name = "ini_wdata";
      35: output_name = "ini_wstrb";
      36: output_name = "ini_araddr";
      37: output_name = "ini_arlen";
      38: output_name = "ini_arsize";
      39: output_name = "ini_arburst";
      40: output_name = "lnk_tx_data";
      41: output_name = "ring_out_data";
      default: output_name = "?";
    endcase
  endfunction

  function [255:0] output_value(input integer index);
    case (index)
      0: output_value = tgt_awready;
      1: output_value = tgt_wready;
      2: output_value = tgt_bvalid;
      3: output_value = tgt_bid;
      4: output_value = tgt_bresp;
      5: output_value = tgt_arready;
      6: output_value = tgt_rvalid;
      7: output_value = tgt_rid;
      8: output_value = tgt_rresp;
      9: output_value = tgt_rlast;
      10: output_value = ini_awvalid;
      11: output_value = ini_awid;
      12: output_value = ini_wvalid;
      13: output_value = ini_wlast;
      14: output_value = ini_bready;
      15: output_value = ini_arvalid;
      16: output_value = ini_arid;
      17: output_value = ini_rready;
      18: output_value = lnk_tx_valid;
      19: output_value = lnk_tx_sof;
      20: output_value = lnk_tx_hdr;
      21: output_value = lnk_tx_poison;
      22: output_value = lnk_tx_peer;
      23: output_value = lnk_tx_tc;
      24: output_value = lnk_rx_credit_valid;
      25: output_value = lnk_rx_credit_peer;
      26: output_value = lnk_rx_credit_tc;
      27: output_value = ring_out_valid;
      28: output_value = scan_out;
      29: output_value = tgt_rdata;
      30: output_value = ini_awaddr;
      31: output_value = ini_awlen;
      32: output_value = ini_awsize;
      33: output_value = ini_awburst;
      34: output_value = ini_wdata;
      35: output_value = ini_wstrb;
      36: output_value = ini_araddr;
      37: output_value = ini_arlen;
      38: output_value = ini_arsize;
      39: output_value = ini_arburst;
      40: output_value = lnk_tx_data;
      41: output_value = ring_out_data;
      default: output_value = {256{1'bx}};
    endcase
  endfunction

  function integer qualifier(input integer index);
    case (index)
      3, 4: qualifier = 2;
      7, 8, 9: qualifier = 6;
      11: qualifier = 10;
      13: qualifier = 12;
      16: qualifier = 15;
      25: qualifier = 24;
      29: qualifier = 6;
      30, 31, 32, 33: qualifier = 10;
      34, 35: qualifier = 12;
      36, 37, 38, 39: qualifier = 15;
      40: qualifier = 18;
      41: qualifier = 27;
      default: qualifier = -1;
    endcase
  endfunction

  // RANDOM PHASES
  integer seed;

  function real random_ps(input real limit);
    random_ps = limit * ($unsigned($random(seed)) % 1000000) / 1000000.0;
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    $display("INFO seed %0d", seed);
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

  // SAMPLING
  // The netlist has no delays, so every output has settled 1 ps after the
  // clock or reset edge that moved it.
  reg     armed = 1'b0;
  integer stage = 0;
  integer samples [0:3];
  integer bad_samples [0:3];
  integer unknown [0:3][0:OUTPUTS-1];      // samples where the output is X or Z
  integer wrong [0:3][0:OUTPUTS-1];        // those of them that count against it
  real    first_unknown [0:3][0:OUTPUTS-1];
  integer index;
  integer outer;
  reg [255:0] value;

  initial begin
    for (outer = 0; outer < 4; outer = outer + 1) begin
      samples[outer] = 0;
      bad_samples[outer] = 0;
      for (index = 0; index < OUTPUTS; index = index + 1) begin
        unknown[outer][index] = 0;
        wrong[outer][index] = 0;
      end
    end
  end

  task sample;
    integer output_index;
    integer valid_index;
    integer any;
    begin
      if (armed) begin
        samples[stage] = samples[stage] + 1;
        any = 0;
        for (output_index = 0; output_index < OUTPUTS; output_index = output_index + 1) begin
          value = output_value(output_index);
          if (^value === 1'bx) begin
            if (unknown[stage][output_index] == 0) first_unknown[stage][output_index] = $realtime;
            unknown[stage][output_index] = unknown[stage][output_index] + 1;
            valid_index = qualifier(output_index);
            if (valid_index < 0 || output_value(valid_index) !== 256'd0) begin
              wrong[stage][output_index] = wrong[stage][output_index] + 1;
              any = 1;
            end
          end
        end
        if (any) bad_samples[stage] = bad_samples[stage] + 1;
      end
    end
  endtask

  always @(clk_lnk) #1 sample;
  always @(clk_fab) #1 sample;
  always @(clk_ring) #1 sample;
  always @(rst_lnk_n) #1 sample;
  always @(rst_fab_n) #1 sample;
  always @(rst_ring_n) #1 sample;

  // RESULTS
  integer checks = 0;
  integer failures = 0;
  reg [8*24-1:0] stage_name;
  real released [0:3];

  task report(input integer which);
    begin
      case (which)
        0: stage_name = "all resets";
        1: stage_name = "rst_lnk_n alone";
        2: stage_name = "rst_fab_n alone";
        default: stage_name = "rst_ring_n alone";
      endcase
      checks = checks + 1;
      if (bad_samples[which] == 0 && samples[which] > 0) begin
        $display("PASS %0s: control outputs known in all %0d samples", stage_name, samples[which]);
      end else begin
        failures = failures + 1;
        $display("FAIL %0s: control outputs unknown in %0d of %0d samples", stage_name,
          bad_samples[which], samples[which]);
      end
      for (index = 0; index < OUTPUTS; index = index + 1) begin
        if (wrong[which][index] == samples[which])
          $display("INFO %0s: %0s unknown in every sample", stage_name, output_name(index));
        else if (wrong[which][index] > 0)
          $display("INFO %0s: %0s unknown in %0d samples, first %0.1f ns from release", stage_name,
            output_name(index), wrong[which][index], (first_unknown[which][index] - released[which]) / 1000.0);
        else if (unknown[which][index] > 0)
          $display("INFO %0s: %0s unknown while not valid, in %0d samples", stage_name,
            output_name(index), unknown[which][index]);
      end
    end
  endtask

  // SEQUENCE
  // Each reset is held for exactly its minimum length and released at a
  // random phase. Checking starts at the first release and runs to the end,
  // through the later resets too.
  initial begin
    #(RESET_LENGTH);
    rst_lnk_n = 1'b1;
    rst_fab_n = 1'b1;
    rst_ring_n = 1'b1;
    released[0] = $realtime;
    armed = 1'b1;
    #(SETTLE + random_ps(10000.0));

    rst_lnk_n = 1'b0;
    stage = 1;
    #(RESET_LENGTH);
    rst_lnk_n = 1'b1;
    released[1] = $realtime;
    #(SETTLE + random_ps(10000.0));

    rst_fab_n = 1'b0;
    stage = 2;
    #(RESET_LENGTH);
    rst_fab_n = 1'b1;
    released[2] = $realtime;
    #(SETTLE + random_ps(10000.0));

    rst_ring_n = 1'b0;
    stage = 3;
    #(RESET_LENGTH);
    rst_ring_n = 1'b1;
    released[3] = $realtime;
    #(SETTLE);

    for (outer = 0; outer < 4; outer = outer + 1) report(outer);
    $display("DONE %0d checks, %0d failed", checks, failures);
    $finish(0);
  end

endmodule
