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

  localparam COLUMNS = WIDTH / 64;

  wire wclk_gated;
  wire rclk_gated;

  // CLOCK GATES
  // The ICG latches its enable in the low phase, so the macro gets its edge
  // in the same cycle as wen or ren. The read clock only runs for a read,
  // and the macro's own output register holds the data until the next one.
  tl_clock_gate u_wclk_gate (
    .clk     (wclk),
    .en      (wen & ~scan_en),
    .test_en (1'b0),
    .gclk    (wclk_gated)
  );

  tl_clock_gate u_rclk_gate (
    .clk     (rclk),
    .en      (ren & ~scan_en),
    .test_en (1'b0),
    .gclk    (rclk_gated)
  );

  // MACRO ROW
  // A generate loop cannot pick its macro type, so the depth picks the
  // loop. Macros are found at gen_deep.gen_col[i].u_macro (128 entries)
  // or gen_shallow.gen_col[i].u_macro (64 entries).
  genvar i;
  generate
    if (ADDR_W == 7) begin : gen_deep
      for (i = 0; i < COLUMNS; i = i + 1) begin : gen_col
        fakeregfile_128x64 u_macro (
          .wclk      (wclk_gated),
          .wen_in    (wen),
          .waddr_in  (waddr),
          .wdata_in  (wdata[64*i +: 64]),
          .wmask_in  ({64{1'b1}}),
          .rclk      (rclk_gated),
          .ren_in    (ren),
          .raddr_in  (raddr),
          .rdata_out (rdata[64*i +: 64])
        );
      end
    end else begin : gen_shallow
      for (i = 0; i < COLUMNS; i = i + 1) begin : gen_col
        fakeregfile_64x64 u_macro (
          .wclk      (wclk_gated),
          .wen_in    (wen),
          .waddr_in  (waddr),
          .wdata_in  (wdata[64*i +: 64]),
          .wmask_in  ({64{1'b1}}),
          .rclk      (rclk_gated),
          .ren_in    (ren),
          .raddr_in  (raddr),
          .rdata_out (rdata[64*i +: 64])
        );
      end
    end
  endgenerate

endmodule
