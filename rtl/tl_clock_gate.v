// Clock gate around the kit's integrated clock gating cell.
module tl_clock_gate (
  input  wire clk,
  input  wire en,
  input  wire test_en,
  output wire gclk
);

endmodule
