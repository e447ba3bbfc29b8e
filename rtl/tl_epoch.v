// Tag epoch and the count of requests still unanswered in each epoch.
module tl_epoch (
  input  wire       clk,
  input  wire       rst,
  input  wire       peer_rst,
  input  wire       peer_rst_d,            // peer_rst a cycle later, set by rst
  output reg  [1:0] epoch,
  output wire       epoch_open,            // requests may go out with the current epoch
  input  wire       send_valid,            // a request leaves with the current epoch
  input  wire [3:0] rsp_valid,             // responses arriving, one per header slot
  input  wire [7:0] rsp_epoch,
  output wire [3:0] rsp_known              // each one's epoch still has requests outstanding
);

  reg        pending;
  reg        open;
  reg  [7:0] outstanding [0:3];
  wire       advance;
  integer    e;
  integer    x;

  // EPOCH
  // The epoch clears only when both domains are in reset, and moves on at the
  // end of a fabric reset that began while the link was running.
  assign advance = pending & ~peer_rst & ~rst;

  always @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else begin
      if (peer_rst & ~peer_rst_d) begin
        pending <= 1'b1;
      end else if (~peer_rst) begin
        pending <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (rst & peer_rst) begin
      epoch <= 2'd0;
    end else if (advance) begin
      epoch <= epoch + 2'd1;
    end
  end

  // OUTSTANDING COUNTS
  reg  [2:0] answered [0:3];
  integer    s;

  assign rsp_known[0] = outstanding[rsp_epoch[1:0]] != 8'd0;
  assign rsp_known[1] = outstanding[rsp_epoch[3:2]] != 8'd0;
  assign rsp_known[2] = outstanding[rsp_epoch[5:4]] != 8'd0;
  assign rsp_known[3] = outstanding[rsp_epoch[7:6]] != 8'd0;

  // The answered responses are counted off a cycle later to keep the parser
  // out of this path. Their epoch's count can only read high meanwhile.
  reg  [3:0] rsp_seen;
  reg  [7:0] rsp_seen_epoch;

  // Sent requests are counted a cycle later too, with the epoch they left
  // with, to keep the packetizer's header pick out of this path.
  reg        send_seen;
  reg  [1:0] send_epoch;
  reg  [3:0] sent;

  always @(posedge clk) begin
    if (rst) begin
      rsp_seen <= 4'd0;
      send_seen <= 1'b0;
    end else begin
      rsp_seen <= rsp_valid;
      send_seen <= send_valid;
    end
    rsp_seen_epoch <= rsp_epoch;
    send_epoch <= epoch;
  end

  always @(*) begin
    for (e = 0; e < 4; e = e + 1) begin
      sent[e] = send_seen & (send_epoch == e[1:0]);
    end
  end

  always @(*) begin
    for (e = 0; e < 4; e = e + 1) begin
      answered[e] = 3'd0;
      for (s = 0; s < 4; s = s + 1) begin
        if (rsp_seen[s] & (rsp_seen_epoch[2*s +: 2] == e[1:0])) begin
          answered[e] = answered[e] + 3'd1;
        end
      end
    end
  end

  // Several responses of one epoch may find a count smaller than their number.
  always @(posedge clk) begin
    for (x = 0; x < 4; x = x + 1) begin
      if (rst) begin
        outstanding[x] <= 8'd0;
      end else if ({5'd0, answered[x]} > outstanding[x] + {7'd0, sent[x]}) begin
        outstanding[x] <= 8'd0;
      end else begin
        outstanding[x] <= outstanding[x] + {7'd0, sent[x]} - {5'd0, answered[x]};
      end
    end
  end

  // A new epoch is used only after every response of its previous use has come back.
  always @(posedge clk) begin
    if (rst) begin
      open <= 1'b1;
    end else if (advance) begin
      open <= 1'b0;
    end else if (outstanding[epoch] == 8'd0) begin
      open <= 1'b1;
    end
  end

  assign epoch_open = open & ~pending & ~peer_rst;

endmodule
