// Reset synchronizer, asserted asynchronously and released on the clock.
module tl_reset_sync (
  input  wire clk,
  input  wire rst_n_in,                    // asynchronous, active low
  output wire rst                          // active high, asserted asynchronously, released after two edges
);

  reg first;
  reg second;

  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  assign rst = ~second;

endmodule
