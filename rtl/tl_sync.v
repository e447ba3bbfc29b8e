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

  reg [STAGES*WIDTH-1:0] chain;            // stage 0 in the low bits

  always @(posedge clk) begin
    if (rst) begin
      chain <= {(STAGES*WIDTH){1'b0}};
    end else begin
      chain <= {chain[(STAGES-1)*WIDTH-1:0], d};
    end
  end

  assign q = chain[STAGES*WIDTH-1 -: WIDTH];

endmodule
