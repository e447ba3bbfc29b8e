// Flit credit pools for every peer and class, with limits taken from the ring.
module tl_credit (
  input  wire         clk,
  input  wire         rst,
  input  wire         cfg_req,             // synchronized
  input  wire [383:0] cfg_limits,
  output reg          cfg_ack,
  output reg          cfg_need,
  output reg          limits_valid,
  input  wire         take_valid,          // a flit starts
  input  wire [3:0]   take_peer,
  input  wire [1:0]   take_tc,
  input  wire         ret_valid,           // a credit comes back from the link layer
  input  wire [3:0]   ret_peer,
  input  wire [1:0]   ret_tc,
  output reg  [47:0]  pool_ok              // pool 3*peer+tc may start a flit
);

  reg  [383:0] limit;
  reg  [7:0]   count [0:47];
  reg  [7:0]   count_next [0:47];
  reg  [47:0]  ret_hit;                    // registered return, one bit a pool
  reg          take_hit;
  integer      p;

  // LIMIT HANDSHAKE
  always @(posedge clk) begin
    if (rst) begin
      cfg_ack <= 1'b0;
      cfg_need <= 1'b1;
      limits_valid <= 1'b0;
    end else if (cfg_req & ~cfg_ack) begin
      cfg_ack <= 1'b1;
      cfg_need <= 1'b0;
      limits_valid <= 1'b1;
    end else if (~cfg_req & cfg_ack) begin
      cfg_ack <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (cfg_req & ~cfg_ack) begin
      limit <= cfg_limits;
    end
  end

  // RETURNS
  // A return from the port is decoded and registered before it meets the
  // counts, so the port sees one level of logic. The credit is usable one
  // cycle later, which only delays the next flit.
  always @(posedge clk) begin
    for (p = 0; p < 48; p = p + 1) begin
      if (rst) begin
        ret_hit[p] <= 1'b0;
      end else begin
        ret_hit[p] <= ret_valid & (ret_peer == p / 3) & (ret_tc == p % 3);
      end
    end
  end

  // POOLS
  // Counts are compared after this cycle's take and return, so pool_ok is
  // never stale for the next flit. The three possible counts and comparisons
  // are made from registers and the late take only selects one. The select
  // is written as AND-OR so that synthesis does not share one comparator
  // behind a select of its operands.
  reg  [47:0] ok_up;                       // count + 1 below the limit
  reg  [47:0] ok_same;
  reg  [47:0] ok_down;
  reg  [47:0] take_one;
  reg  [47:0] ret_one;

  always @(*) begin
    for (p = 0; p < 48; p = p + 1) begin
      take_hit = take_valid & (take_peer == p / 3) & (take_tc == p % 3);
      take_one[p] = take_hit;
      ret_one[p] = ret_hit[p] & (count[p] != 8'd0);
      count_next[p] = ((count[p] + 8'd1) & {8{take_hit & ~ret_one[p]}}) |
                      ((count[p] - 8'd1) & {8{ret_one[p] & ~take_hit}}) |
                      (count[p] & {8{~(take_hit ^ ret_one[p])}});
      ok_up[p] = {1'b0, count[p]} + 9'd1 < {1'b0, limit[8*p +: 8]};
      ok_same[p] = count[p] < limit[8*p +: 8];
      ok_down[p] = {1'b0, count[p]} < {1'b0, limit[8*p +: 8]} + 9'd1;
    end
  end

  always @(posedge clk) begin
    for (p = 0; p < 48; p = p + 1) begin
      if (rst) begin
        count[p] <= 8'd0;
        pool_ok[p] <= 1'b0;
      end else begin
        count[p] <= count_next[p];
        pool_ok[p] <= limits_valid & ((ok_up[p] & take_one[p] & ~ret_one[p]) |
                                      (ok_down[p] & ret_one[p] & ~take_one[p]) |
                                      (ok_same[p] & ~(take_one[p] ^ ret_one[p])));
      end
    end
  end

endmodule
