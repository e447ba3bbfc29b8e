// Tag epoch and the count of requests still unanswered in each epoch.
module tl_epoch (
  input  wire       clk,
  input  wire       rst,
  input  wire       peer_rst,
  output reg  [1:0] epoch,
  output wire       epoch_open,            // requests may go out with the current epoch
  input  wire       send_valid,            // a request leaves with the current epoch
  input  wire       rsp_valid,             // a response arrives
  input  wire [1:0] rsp_epoch,
  output wire       rsp_known              // its epoch still has requests outstanding
);

  reg        peer_rst_d;
  reg        pending;
  reg        open;
  reg  [7:0] outstanding [0:3];
  wire       advance;
  integer    e;

  // EPOCH
  // The epoch clears only when both domains are in reset, and moves on at the
  // end of a fabric reset that began while the link was running.
  assign advance = pending & ~peer_rst & ~rst;

  always @(posedge clk) begin
    if (rst) begin
      peer_rst_d <= 1'b1;
      pending <= 1'b0;
    end else begin
      peer_rst_d <= peer_rst;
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
  assign rsp_known = outstanding[rsp_epoch] != 8'd0;

  always @(posedge clk) begin
    for (e = 0; e < 4; e = e + 1) begin
      if (rst) begin
        outstanding[e] <= 8'd0;
      end else if (send_valid & (epoch == e[1:0]) & ~(rsp_valid & rsp_known & (rsp_epoch == e[1:0]))) begin
        outstanding[e] <= outstanding[e] + 8'd1;
      end else if (~(send_valid & (epoch == e[1:0])) & rsp_valid & rsp_known & (rsp_epoch == e[1:0])) begin
        outstanding[e] <= outstanding[e] - 8'd1;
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
