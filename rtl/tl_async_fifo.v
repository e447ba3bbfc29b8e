// Gray-pointer FIFO between two clocks, flop storage, first word falls through.
module tl_async_fifo #(
  parameter WIDTH  = 8,
  parameter ADDR_W = 4,                    // depth is 2**ADDR_W
  parameter HEAD_REG = 0                   // 1: head entry in flops, one more cycle of latency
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

  reg  [ADDR_W:0]   wbin;
  reg  [ADDR_W:0]   wgray;
  wire [ADDR_W:0]   rgray_wclk;
  reg  [ADDR_W:0]   rbin_wclk;
  wire              push;
  wire [ADDR_W:0]   wbin_next;
  integer           wbit;

  reg  [ADDR_W:0]   rbin;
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

  assign wcount = wbin - rbin_wclk;
  assign wready = ~wcount[ADDR_W] & ~wrst;
  assign push = wvalid & wready;
  assign wbin_next = wbin + {{ADDR_W{1'b0}}, push};

  always @(posedge wclk) begin
    if (wrst) begin
      wbin <= {(ADDR_W + 1){1'b0}};
      wgray <= {(ADDR_W + 1){1'b0}};
    end else begin
      wbin <= wbin_next;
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

  assign avail = (rgray != wgray_rclk) & ~rrst;
  assign rbin_next = rbin + {{ADDR_W{1'b0}}, take};

  always @(posedge rclk) begin
    if (rrst) begin
      rbin <= {(ADDR_W + 1){1'b0}};
      rgray <= {(ADDR_W + 1){1'b0}};
    end else begin
      rbin <= rbin_next;
      rgray <= rbin_next ^ (rbin_next >> 1);
    end
  end

  generate
    if (HEAD_REG == 0) begin : g_direct
      assign rvalid = avail;
      assign take = avail & rready;
      assign rdata = storage[rbin[ADDR_W-1:0]];
    end else begin : g_head
      // The head entry leaves storage when it is loaded here, so the writer
      // sees its slot free while the reader still holds the entry.
      reg              head_valid;
      reg  [WIDTH-1:0] head_data;

      assign take = avail & (~head_valid | rready);
      assign rvalid = head_valid & ~rrst;
      assign rdata = head_data;

      always @(posedge rclk) begin
        if (rrst) begin
          head_valid <= 1'b0;
        end else if (take) begin
          head_valid <= 1'b1;
        end else if (rready) begin
          head_valid <= 1'b0;
        end
      end

      always @(posedge rclk) begin
        if (take) begin
          head_data <= storage[rbin[ADDR_W-1:0]];
        end
      end
    end
  endgenerate

endmodule
