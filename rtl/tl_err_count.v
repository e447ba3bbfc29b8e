// Wrapping error count, passed to the ring as a registered Gray code.
module tl_err_count (
  input  wire        clk,
  input  wire        rst,
  input  wire [2:0]  events,               // events this cycle
  output reg  [15:0] count_gray
);

  reg  [15:0] count;
  reg  [5:0]  backlog;
  reg  [2:0]  events_d;                    // registered, to keep the parser out of the count
  wire [6:0]  total;
  wire        step;

  // The Gray code may move by one a cycle, so a burst of events is counted
  // out over the following cycles. The backlog saturates, which only a
  // stream of protocol errors can reach.
  assign total = {1'b0, backlog} + {4'd0, events_d};
  assign step = total != 7'd0;

  always @(posedge clk) begin
    if (rst) begin
      count <= 16'd0;
      backlog <= 6'd0;
      events_d <= 3'd0;
      count_gray <= 16'd0;
    end else begin
      events_d <= events;
      count <= count + {15'd0, step};
      backlog <= total[6] ? 6'd63 : total[5:0] - {5'd0, step};
      count_gray <= count ^ {1'b0, count[15:1]};
    end
  end

endmodule
