// Two-clock memory built from a row of register-file macros.
module tl_sram_1r1w #(
  parameter WIDTH = 256,                   // a multiple of 64
  parameter ADDR_W = 7                     // 7 for 128 entries, 6 for 64
) (
  input  wire                     scan_en, // stops both clocks in shift
  input  wire                     wclk,
  input  wire                     wen,
  input  wire [ADDR_W-1:0]        waddr,
  input  wire [WIDTH-1:0]         wdata,
  input  wire                     rclk,
  input  wire                     ren,
  input  wire [ADDR_W-1:0]        raddr,
  output wire [WIDTH-1:0]         rdata    // the cycle after ren, held until the next read
);

endmodule
