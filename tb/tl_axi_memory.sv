`timescale 1ns/1ps

module tl_axi_memory (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         awvalid,
  output reg          awready,
  input  wire [5:0]   awid,
  input  wire [43:0]  awaddr,
  input  wire [7:0]   awlen,
  input  wire [2:0]   awsize,
  input  wire [1:0]   awburst,
  input  wire         wvalid,
  output reg          wready,
  input  wire [255:0] wdata,
  input  wire [31:0]  wstrb,
  input  wire         wlast,
  output reg          bvalid,
  input  wire         bready,
  output reg  [5:0]   bid,
  output reg  [1:0]   bresp,
  input  wire         arvalid,
  output reg          arready,
  input  wire [5:0]   arid,
  input  wire [43:0]  araddr,
  input  wire [7:0]   arlen,
  input  wire [2:0]   arsize,
  input  wire [1:0]   arburst,
  output reg          rvalid,
  input  wire         rready,
  output reg  [5:0]   rid,
  output reg  [255:0] rdata,
  output reg  [1:0]   rresp,
  output reg          rlast
);
  import tl_bench_pkg::*;
  import tl_ref_pkg::*;

  typedef struct {
    bit [5:0] id;
    bit [38:0] line;
    int len;
    int beat;
    bit error;
    longint due;
    longint serial;
    longint aw_cycle;
  } burst_t;

  // KNOBS
  int latency = 4;
  int jitter = 0;
  int ready_gap_pct = 0;
  bit hold_ar = 0;
  bit hold_aw = 0;
  int read_extra = 0;                   // added to the latency of reads
  bit commit_on_b = 0;                  // writes become visible with their B, reads take their data at AR
  int w_delay = 0;                      // cycles from a burst's AW to its first W beat, at least

  // STORAGE
  bit [255:0] mem[bit [38:0]];
  bit error_line[bit [38:0]];

  burst_t aw_fifo[$];
  burst_t b_pending[$];
  burst_t r_pending[$];
  burst_t r_current;
  bit r_active;
  longint cycle;
  longint ar_count;
  longint ar_times[$];
  longint aw_count;
  longint burst_serial;
  bit aw_lines[bit [38:0]];             // first lines of the write bursts taken
  realtime w_time[bit [38:0]];          // last W beat with a strobe set, by line

  // WRITES NOT YET VISIBLE
  bit [38:0] staged_line[longint][$];
  bit [255:0] staged_data[longint][$];
  bit [31:0] staged_strb[longint][$];
  bit [255:0] read_snapshot[longint][$];

  // PREVIOUS CYCLE, FOR STABILITY CHECKS
  bit aw_waiting;
  bit [63:0] aw_held;
  bit w_waiting;
  bit [288:0] w_held;
  bit ar_waiting;
  bit [63:0] ar_held;

  initial begin
    awready = 0;
    wready = 0;
    bvalid = 0;
    arready = 0;
    rvalid = 0;
    bid = 0;
    bresp = 0;
    rid = 0;
    rdata = 0;
    rresp = 0;
    rlast = 0;
    if ($value$plusargs("w_delay=%d", w_delay) && w_delay < 0)
      w_delay = 0;
  end

  function automatic bit [255:0] line_value(bit [38:0] line);
    if (mem.exists(line))
      return mem[line];
    return model.local_init(line);
  endfunction

  function automatic void commit(longint serial);
    if (!staged_line.exists(serial))
      return;
    foreach (staged_line[serial][i])
      mem[staged_line[serial][i]] = apply_strobes(line_value(staged_line[serial][i]), staged_data[serial][i],
                                                  staged_strb[serial][i]);
    staged_line.delete(serial);
    staged_data.delete(serial);
    staged_strb.delete(serial);
  endfunction

  function automatic void check_request(string channel, bit [43:0] addr, bit [7:0] len, bit [2:0] size,
                                        bit [1:0] burst);
    if (size != 3'd5 || burst != 2'd1 || len > 15 || addr[4:0] != 0)
      fail($sformatf("ini_%s address %h len %0d size %0d burst %0d is not a full-beat INCR burst of 1 to 16",
                     channel, addr, len, size, burst));
    if (addr[11:0] + (len + 1) * 32 > 4096)
      fail($sformatf("ini_%s burst at %h of %0d beats crosses 4 KB", channel, addr, len + 1));
  endfunction

  // An earlier burst of the same ID must go first, so order holds within an ID.
  function automatic int pick(ref burst_t queue[$]);
    for (int i = 0; i < queue.size(); i++) begin
      bit blocked;
      if (queue[i].due > cycle)
        continue;
      blocked = 0;
      for (int j = 0; j < i; j++)
        if (queue[j].id == queue[i].id)
          blocked = 1;
      if (!blocked)
        return i;
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      // From an unknown start state, the block's own reset takes two edges to act.
      if (cycle > 2 && (awvalid || wvalid || arvalid || bready || rready))
        fail($sformatf("initiator port handshake signal high during fabric reset (awvalid %0d wvalid %0d arvalid %0d bready %0d rready %0d)",
                       awvalid, wvalid, arvalid, bready, rready));
      awready <= 0;
      wready <= 0;
      arready <= 0;
      bvalid <= 0;
      rvalid <= 0;
      // A write that was taken completes even when its B is lost to the reset.
      foreach (staged_line[serial])
        commit(serial);
      aw_fifo.delete();
      b_pending.delete();
      r_pending.delete();
      read_snapshot.delete();
      r_active = 0;
      aw_waiting = 0;
      w_waiting = 0;
      ar_waiting = 0;
    end else begin
      // STABILITY
      if (aw_waiting && (!awvalid || {awid, awaddr, awlen, awsize, awburst} != aw_held[62:0]))
        fail("ini_ AW changed or dropped before AWREADY");
      if (w_waiting && (!wvalid || {wdata, wstrb, wlast} != w_held))
        fail("ini_ W changed or dropped before WREADY");
      if (ar_waiting && (!arvalid || {arid, araddr, arlen, arsize, arburst} != ar_held[62:0]))
        fail("ini_ AR changed or dropped before ARREADY");
      aw_waiting = awvalid && !awready;
      aw_held = {1'b0, awid, awaddr, awlen, awsize, awburst};
      w_waiting = wvalid && !wready;
      w_held = {wdata, wstrb, wlast};
      ar_waiting = arvalid && !arready;
      ar_held = {1'b0, arid, araddr, arlen, arsize, arburst};

      // AW
      if (awvalid && awready) begin
        burst_t burst;
        check_request("aw", awaddr, awlen, awsize, awburst);
        burst.id = awid;
        burst.line = awaddr[43:5];
        burst.len = int'(awlen);
        burst.beat = 0;
        burst.error = 0;
        burst.serial = burst_serial++;
        burst.aw_cycle = cycle;
        aw_fifo.push_back(burst);
        aw_count++;
        aw_lines[burst.line] = 1;
      end

      // W
      if (wvalid && wready) begin
        if (aw_fifo.size() == 0) begin
          fail("ini_ W beat without an address");
        end else begin
          bit [38:0] line;
          line = aw_fifo[0].line + 39'(aw_fifo[0].beat);
          if (wstrb != 0)
            w_time[line] = now();
          if (error_line.exists(line)) begin
            aw_fifo[0].error = 1;
          end else if (commit_on_b) begin
            staged_line[aw_fifo[0].serial].push_back(line);
            staged_data[aw_fifo[0].serial].push_back(wdata);
            staged_strb[aw_fifo[0].serial].push_back(wstrb);
          end else begin
            mem[line] = apply_strobes(line_value(line), wdata, wstrb);
          end
          if (model.measuring)
            model.in_beats++;
          if (wlast != (aw_fifo[0].beat == aw_fifo[0].len))
            fail($sformatf("ini_ WLAST %0d on beat %0d of a burst of %0d", wlast, aw_fifo[0].beat,
                           aw_fifo[0].len + 1));
          aw_fifo[0].beat++;
          if (wlast || aw_fifo[0].beat > aw_fifo[0].len) begin
            burst_t done;
            done = aw_fifo.pop_front();
            done.due = cycle + latency + ((jitter > 0) ? rnd(jitter + 1) : 0);
            b_pending.push_back(done);
          end
        end
      end

      // B
      if (bvalid && bready)
        bvalid <= 0;
      if (!bvalid || bready) begin
        int index;
        index = pick(b_pending);
        if (index >= 0) begin
          bvalid <= 1;
          bid <= b_pending[index].id;
          bresp <= b_pending[index].error ? RESP_SLVERR : RESP_OKAY;
          if (b_pending[index].error)
            model.events_mem++;
          commit(b_pending[index].serial);
          b_pending.delete(index);
        end
      end

      // AR
      if (arvalid && arready) begin
        burst_t burst;
        check_request("ar", araddr, arlen, arsize, arburst);
        burst.id = arid;
        burst.line = araddr[43:5];
        burst.len = int'(arlen);
        burst.beat = 0;
        burst.error = 0;
        burst.serial = burst_serial++;
        burst.due = cycle + latency - 1 + read_extra + ((jitter > 0) ? rnd(jitter + 1) : 0);
        for (int beat = 0; beat <= burst.len; beat++)
          if (error_line.exists(burst.line + 39'(beat)))
            burst.error = 1;
        if (commit_on_b)
          for (int beat = 0; beat <= burst.len; beat++)
            read_snapshot[burst.serial].push_back(line_value(burst.line + 39'(beat)));
        r_pending.push_back(burst);
        ar_count++;
        ar_times.push_back(cycle);
      end

      // R
      if (rvalid && rready)
        rvalid <= 0;
      if (!rvalid || rready) begin
        if (!r_active) begin
          int index;
          index = pick(r_pending);
          if (index >= 0) begin
            r_current = r_pending[index];
            r_pending.delete(index);
            r_active = 1;
            if (r_current.error)
              model.events_mem++;
          end
        end
        if (r_active) begin
          rvalid <= 1;
          rid <= r_current.id;
          rresp <= r_current.error ? RESP_SLVERR : RESP_OKAY;
          if (r_current.error)
            rdata <= '0;
          else if (read_snapshot.exists(r_current.serial))
            rdata <= read_snapshot[r_current.serial][r_current.beat];
          else
            rdata <= line_value(r_current.line + 39'(r_current.beat));
          rlast <= r_current.beat == r_current.len;
          r_current.beat++;
          if (r_current.beat > r_current.len) begin
            r_active = 0;
            read_snapshot.delete(r_current.serial);
          end
        end
      end

      awready <= rnd(100) >= ready_gap_pct && !hold_aw;
      // With a W delay, WREADY rises only once the burst at the head of W has waited that long after its AW.
      if (w_delay == 0)
        wready <= (aw_fifo.size() > 0 || (awvalid && awready)) && rnd(100) >= ready_gap_pct;
      else
        wready <= aw_fifo.size() > 0 && aw_fifo[0].aw_cycle + w_delay <= cycle + 1 && rnd(100) >= ready_gap_pct;
      arready <= rnd(100) >= ready_gap_pct && !hold_ar;
    end
  end

endmodule
