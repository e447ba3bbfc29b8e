// Reset synchronizer, asserted asynchronously and released on the clock.
module tl_reset_sync (
  input  wire clk,
  input  wire rst_n_in,                    // asynchronous, active low
  output wire rst                          // active high, asserted asynchronously, released after two edges
);

endmodule
