// Gray-pointer FIFO between two clocks, flop storage, first word falls through.
module tl_async_fifo #(
  parameter WIDTH  = 8,
  parameter ADDR_W = 4,                    // depth is 2**ADDR_W
  parameter HEAD_REG = 0                   // 1: two head entries in flops, one more cycle of latency
) (
  input  wire              wclk,
  input  wire              wrst,           // synchronous, active high
  input  wire              wvalid,
  output wire              wready,         // not full
  input  wire [WIDTH-1:0]  wdata,
  output wire [ADDR_W:0]   wcount,         // entries in use, as the write side sees them
  input  wire              rclk,
  input  wire              rrst,
  output wire              rvalid,         // not empty
  input  wire              rready,         // pop
  output wire [WIDTH-1:0]  rdata
);

  localparam DEPTH = 1 << ADDR_W;

  reg  [WIDTH-1:0]  storage [0:DEPTH-1];

  reg  [ADDR_W-1:0] wbin_low;
  wire [ADDR_W:0]   wbin;
  reg  [ADDR_W:0]   wgray;
  wire [ADDR_W:0]   rgray_wclk;
  reg  [ADDR_W:0]   rbin_wclk;
  wire              push;
  wire [ADDR_W:0]   wbin_next;
  integer           wbit;

  reg  [ADDR_W-1:0] rbin_low;
  wire [ADDR_W:0]   rbin;
  reg  [ADDR_W:0]   rgray;
  wire [ADDR_W:0]   wgray_rclk;
  wire              avail;                 // storage holds an entry for the reader
  wire              take;                  // that entry leaves storage
  wire [ADDR_W:0]   rbin_next;

  // WRITE SIDE
  tl_sync #(
    .WIDTH  (ADDR_W + 1),
    .STAGES (2)
  ) u_rptr_sync (
    .clk (wclk),
    .rst (wrst),
    .d   (rgray),
    .q   (rgray_wclk)
  );

  // The reader's pointer is turned back into binary in a register of its
  // own, so the full flag comes from flops. Space then shows a cycle later.
  reg  [ADDR_W:0]   rbin_decoded;

  always @(*) begin
    rbin_decoded[ADDR_W] = rgray_wclk[ADDR_W];
    for (wbit = ADDR_W - 1; wbit >= 0; wbit = wbit - 1) begin
      rbin_decoded[wbit] = rbin_decoded[wbit + 1] ^ rgray_wclk[wbit];
    end
  end

  always @(posedge wclk) begin
    if (wrst) begin
      rbin_wclk <= {(ADDR_W + 1){1'b0}};
    end else begin
      rbin_wclk <= rbin_decoded;
    end
  end

  // The top bits of a Gray pointer and its binary form are equal, so the
  // binary pointer takes its top bit from the Gray register, which crosses.
  assign wbin = {wgray[ADDR_W], wbin_low};
  assign wcount = wbin - rbin_wclk;
  assign wready = ~wcount[ADDR_W] & ~wrst;
  assign push = wvalid & wready;
  assign wbin_next = wbin + {{ADDR_W{1'b0}}, push};

  always @(posedge wclk) begin
    if (wrst) begin
      wbin_low <= {ADDR_W{1'b0}};
      wgray <= {(ADDR_W + 1){1'b0}};
    end else begin
      wbin_low <= wbin_next[ADDR_W-1:0];
      wgray <= wbin_next ^ (wbin_next >> 1);
    end
  end

  always @(posedge wclk) begin
    if (push) begin
      storage[wbin[ADDR_W-1:0]] <= wdata;
    end
  end

  // READ SIDE
  tl_sync #(
    .WIDTH  (ADDR_W + 1),
    .STAGES (2)
  ) u_wptr_sync (
    .clk (rclk),
    .rst (rrst),
    .d   (wgray),
    .q   (wgray_rclk)
  );

  assign rbin = {rgray[ADDR_W], rbin_low};
  assign avail = (rgray != wgray_rclk) & ~rrst;
  assign rbin_next = rbin + {{ADDR_W{1'b0}}, take};

  always @(posedge rclk) begin
    if (rrst) begin
      rbin_low <= {ADDR_W{1'b0}};
      rgray <= {(ADDR_W + 1){1'b0}};
    end else begin
      rbin_low <= rbin_next[ADDR_W-1:0];
      rgray <= rbin_next ^ (rbin_next >> 1);
    end
  end

  generate
    if (HEAD_REG == 0) begin : g_direct
      assign rvalid = avail;
      assign take = avail & rready;
      assign rdata = storage[rbin[ADDR_W-1:0]];
    end else begin : g_head
      // Two head entries in flops. An entry leaves storage when one of them
      // is free, decided from registers only, so the reader's pop reaches
      // no pointer. The writer sees the slot free while the reader still
      // holds the entry.
      reg  [1:0]       held;
      reg  [WIDTH-1:0] head_first;
      reg  [WIDTH-1:0] head_second;
      wire             pop;
      wire             load_first;
      wire             load_second;

      assign take = avail & ~held[1];
      assign pop = rready & (held != 2'd0);
      assign rvalid = (held != 2'd0) & ~rrst;
      assign rdata = head_first;
      assign load_first = (take & ((held == 2'd0) | pop)) | (pop & held[1]);
      assign load_second = take & (held == 2'd1) & ~pop;

      always @(posedge rclk) begin
        if (rrst) begin
          held <= 2'd0;
        end else if (take & ~pop) begin
          held <= held + 2'd1;
        end else if (pop & ~take) begin
          held <= held - 2'd1;
        end
      end

      always @(posedge rclk) begin
        if (load_first) begin
          head_first <= held[1] ? head_second : storage[rbin[ADDR_W-1:0]];
        end
      end

      always @(posedge rclk) begin
        if (load_second) begin
          head_second <= storage[rbin[ADDR_W-1:0]];
        end
      end
    end
  endgenerate

endmodule
