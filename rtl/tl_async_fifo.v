// Gray-pointer FIFO between two clocks, flop storage, first word falls through.
module tl_async_fifo #(
  parameter WIDTH  = 8,
  parameter ADDR_W = 4                     // depth is 2**ADDR_W
) (
  input  wire              wclk,
  input  wire              wrst,           // synchronous, active high
  input  wire              wvalid,
  output wire              wready,         // not full
  input  wire [WIDTH-1:0]  wdata,
  output wire [ADDR_W:0]   wcount,         // entries in use, as the write side sees them
  input  wire              rclk,
  input  wire              rrst,
  output wire              rvalid,         // not empty
  input  wire              rready,         // pop
  output wire [WIDTH-1:0]  rdata
);

endmodule
