// Wrapping error count, passed to the ring as a registered Gray code.
module tl_err_count (
  input  wire        clk,
  input  wire        rst,
  input  wire        event_in,
  output reg  [15:0] count_gray
);

  reg [15:0] count;

  always @(posedge clk) begin
    if (rst) begin
      count <= 16'd0;
      count_gray <= 16'd0;
    end else begin
      count <= count + {15'd0, event_in};
      count_gray <= count ^ {1'b0, count[15:1]};
    end
  end

endmodule
