// Multi-flop synchronizer for a level or a Gray-coded bus.
module tl_sync #(
  parameter WIDTH  = 1,
  parameter STAGES = 2
) (
  input  wire             clk,
  input  wire             rst,             // synchronous, active high, clears to zero
  input  wire [WIDTH-1:0] d,
  output wire [WIDTH-1:0] q
);

endmodule
