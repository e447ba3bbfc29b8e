`timescale 1ns/1ps

module tl_axi_master (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         lnk_rst_n,
  output reg          awvalid,
  input  wire         awready,
  output reg  [5:0]   awid,
  output reg  [47:0]  awaddr,
  output reg  [7:0]   awlen,
  output reg  [2:0]   awsize,
  output reg  [1:0]   awburst,
  output reg  [5:0]   awuser,
  output reg          wvalid,
  input  wire         wready,
  output reg  [255:0] wdata,
  output reg  [31:0]  wstrb,
  output reg          wlast,
  input  wire         bvalid,
  output reg          bready,
  input  wire [5:0]   bid,
  input  wire [1:0]   bresp,
  output reg          arvalid,
  input  wire         arready,
  output reg  [5:0]   arid,
  output reg  [47:0]  araddr,
  output reg  [7:0]   arlen,
  output reg  [2:0]   arsize,
  output reg  [1:0]   arburst,
  input  wire         rvalid,
  output reg          rready,
  input  wire [5:0]   rid,
  input  wire [255:0] rdata,
  input  wire [1:0]   rresp,
  input  wire         rlast
);
  import tl_bench_pkg::*;
  import tl_records_pkg::*;
  import tl_ref_pkg::*;

  // KNOBS
  int valid_gap_pct = 0;
  int ready_gap_pct = 0;
  bit link_in_reset = 0;
  bit trace = 0;

  // QUEUES
  tl_txn aw_queue[$];
  tl_txn ar_queue[$];
  tl_txn w_queue[$];
  tl_txn aw_current;
  tl_txn ar_current;
  int w_beat;
  longint cycle;
  int link_reset_cycles;

  // PREVIOUS CYCLE, FOR STABILITY CHECKS
  bit b_waiting;
  bit [7:0] b_held;
  bit r_waiting;
  bit [264:0] r_held;

  initial begin
    awvalid = 0;
    wvalid = 0;
    arvalid = 0;
    bready = 0;
    rready = 0;
    awid = 0;
    awaddr = 0;
    awlen = 0;
    awsize = 0;
    awburst = 0;
    awuser = 0;
    wdata = 0;
    wstrb = 0;
    wlast = 0;
    arid = 0;
    araddr = 0;
    arlen = 0;
    arsize = 0;
    arburst = 0;
  end

  function automatic int pending();
    return aw_queue.size() + ar_queue.size() + w_queue.size() + (aw_current != null) + (ar_current != null);
  endfunction

  function automatic void drop_all();
    aw_queue.delete();
    ar_queue.delete();
    w_queue.delete();
    aw_current = null;
    ar_current = null;
    w_beat = 0;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      // A fabric reset clears the master with the rest of the fabric side.
      // From an unknown start state, the block's own reset takes two edges to act.
      if (cycle > 2 && (awready || wready || arready || bvalid || rvalid))
        fail($sformatf("target port handshake signal high during fabric reset (awready %0d wready %0d arready %0d bvalid %0d rvalid %0d)",
                       awready, wready, arready, bvalid, rvalid));
      awvalid <= 0;
      wvalid <= 0;
      arvalid <= 0;
      bready <= 0;
      rready <= 0;
      if (aw_current != null)
        aw_queue.push_front(aw_current);
      if (ar_current != null)
        ar_queue.push_front(ar_current);
      aw_current = null;
      ar_current = null;
      w_queue.delete();
      w_beat = 0;
      b_waiting = 0;
      r_waiting = 0;
    end else begin
      // The fabric side sees a link reset through a synchronizer, so a few cycles of grace.
      link_reset_cycles = lnk_rst_n ? 0 : link_reset_cycles + 1;
      if (link_reset_cycles > 4 && (awready || arready))
        fail($sformatf("target port accepted a request while the link side is in reset (awready %0d arready %0d)",
                       awready, arready));

      // RESPONSES
      if (b_waiting && (!bvalid || {bid, bresp} != b_held))
        fail($sformatf("B changed or dropped before BREADY (was id %0d resp %0d, now valid %0d id %0d resp %0d)",
                       b_held[7:2], b_held[1:0], bvalid, bid, bresp));
      if (r_waiting && (!rvalid || {rid, rresp, rlast, rdata} != r_held))
        fail($sformatf("R changed or dropped before RREADY (was id %0d resp %0d last %0d, now valid %0d id %0d resp %0d last %0d, data %s)",
                       r_held[264:259], r_held[258:257], r_held[256], rvalid, rid,
                       rresp, rlast, (rdata == r_held[255:0]) ? "same" : "changed"));
      if (trace && bvalid && bready)
        $display("TRACE %0.0f B id %0d resp %0d", now() * 1000, bid, bresp);
      if (trace && rvalid && rready)
        $display("TRACE %0.0f R id %0d resp %0d last %0d data %h", now() * 1000, rid, rresp, rlast, rdata);
      if (bvalid && bready) begin
        model.check_b(bid, bresp);
      end
      if (rvalid && rready) begin
        model.check_r(rid, rdata, rresp, rlast);
        if (model.measuring)
          model.in_beats++;
      end
      b_waiting = bvalid && !bready;
      b_held = {bid, bresp};
      r_waiting = rvalid && !rready;
      r_held = {rid, rresp, rlast, rdata};
      bready <= rnd(100) >= ready_gap_pct;
      rready <= rnd(100) >= ready_gap_pct;

      // AW
      if (awvalid && awready) begin
        if (link_in_reset)
          aw_current.may_fail = 1;
        model.on_aw(aw_current);
        if (link_in_reset)
          model.retire_txn(aw_current, 0);
        aw_current = null;
      end
      if (aw_current == null && aw_queue.size() > 0 && rnd(100) >= valid_gap_pct) begin
        aw_current = aw_queue.pop_front();
        w_queue.push_back(aw_current);
        awvalid <= 1;
        awid <= aw_current.id;
        awaddr <= aw_current.addr;
        awlen <= 8'(aw_current.len);
        awsize <= aw_current.size;
        awburst <= aw_current.burst;
        awuser <= aw_current.user;
      end else if (aw_current == null) begin
        awvalid <= 0;
      end

      // W
      if (wvalid && wready) begin
        w_beat++;
        if (w_beat > w_queue[0].len) begin
          void'(w_queue.pop_front());
          w_beat = 0;
        end
      end
      if ((wvalid && !wready) || (w_queue.size() > 0 && rnd(100) >= valid_gap_pct)) begin
        if (!(wvalid && !wready)) begin
          wvalid <= 1;
          wdata <= w_queue[0].data[w_beat];
          wstrb <= w_queue[0].strb[w_beat];
          wlast <= w_beat == w_queue[0].len;
        end
      end else begin
        wvalid <= 0;
      end

      // AR
      if (arvalid && arready) begin
        if (link_in_reset)
          ar_current.may_fail = 1;
        model.on_ar(ar_current);
        if (link_in_reset)
          model.retire_txn(ar_current, 0);
        ar_current = null;
      end
      if (ar_current == null && ar_queue.size() > 0 && rnd(100) >= valid_gap_pct) begin
        ar_current = ar_queue.pop_front();
        arvalid <= 1;
        arid <= ar_current.id;
        araddr <= ar_current.addr;
        arlen <= 8'(ar_current.len);
        arsize <= ar_current.size;
        arburst <= ar_current.burst;
      end else if (ar_current == null) begin
        arvalid <= 0;
      end
    end
  end

  // REQUEST BUILDERS
  function automatic tl_txn read(bit [5:0] id, bit [47:0] addr, int beats);
    tl_txn txn = new();
    txn.id = id;
    txn.addr = addr;
    txn.len = beats - 1;
    txn.size = 3'd5;
    txn.burst = 2'd1;
    ar_queue.push_back(txn);
    return txn;
  endfunction

  function automatic tl_txn write(bit [5:0] id, bit [47:0] addr, int beats, bit partial);
    tl_txn txn = new();
    txn.id = id;
    txn.addr = addr;
    txn.len = beats - 1;
    txn.size = 3'd5;
    txn.burst = 2'd1;
    for (int beat = 0; beat < beats; beat++) begin
      txn.data.push_back(rnd_beat());
      txn.strb.push_back(partial ? (rnd(32'hFFFF_FFFF) | (rnd(2) ? 32'h0 : 32'hFFFF_0000)) : 32'hFFFF_FFFF);
    end
    aw_queue.push_back(txn);
    return txn;
  endfunction

  function automatic tl_txn write_beats(bit [5:0] id, bit [47:0] addr, bit [255:0] data[$], bit [31:0] strb[$]);
    tl_txn txn = new();
    txn.id = id;
    txn.addr = addr;
    txn.len = data.size() - 1;
    txn.size = 3'd5;
    txn.burst = 2'd1;
    txn.data = data;
    txn.strb = strb;
    aw_queue.push_back(txn);
    return txn;
  endfunction

  function automatic tl_txn atomic(bit [5:0] id, bit [47:0] addr, bit [5:0] code, bit wide, bit [7:0] mask,
                                   bit [255:0] operand, bit [255:0] swap);
    tl_txn txn = new();
    txn.id = id;
    txn.addr = addr;
    txn.user = code;
    txn.size = wide ? 3'd3 : 3'd2;
    txn.burst = 2'd1;
    txn.len = (code == 6'h31) ? 1 : 0;
    txn.data.push_back(operand);
    txn.strb.push_back(lane_strobes(mask));
    if (code == 6'h31) begin
      txn.data.push_back(swap);
      txn.strb.push_back(lane_strobes(mask));
    end
    aw_queue.push_back(txn);
    return txn;
  endfunction

  function automatic tl_txn raw_read(bit [5:0] id, bit [47:0] addr, int len, bit [2:0] size, bit [1:0] burst);
    tl_txn txn = new();
    txn.id = id;
    txn.addr = addr;
    txn.len = len;
    txn.size = size;
    txn.burst = burst;
    ar_queue.push_back(txn);
    return txn;
  endfunction

  function automatic tl_txn raw_write(bit [5:0] id, bit [47:0] addr, int len, bit [2:0] size, bit [1:0] burst,
                                     bit [5:0] user);
    tl_txn txn = new();
    txn.id = id;
    txn.addr = addr;
    txn.len = len;
    txn.size = size;
    txn.burst = burst;
    txn.user = user;
    for (int beat = 0; beat <= len; beat++) begin
      txn.data.push_back(rnd_beat());
      txn.strb.push_back(32'hFFFF_FFFF);
    end
    aw_queue.push_back(txn);
    return txn;
  endfunction

endmodule
