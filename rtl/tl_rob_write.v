// Writes response beats into the reorder buffer and posts each completed tag.
module tl_rob_write (
  input  wire         clk,
  input  wire         rst,
  input  wire         peer_rst,
  input  wire         wr_valid,
  input  wire [6:0]   wr_tag,
  input  wire         wr_bank,
  input  wire [255:0] wr_data,
  input  wire         wr_last,
  input  wire [1:0]   wr_resp,
  output wire         busy,                // completion not yet taken
  output reg  [1:0]   rob_wen,
  output reg  [6:0]   rob_waddr,
  output reg  [255:0] rob_wdata,
  output reg          cpl_valid,
  output reg  [8:0]   cpl_data,
  input  wire         cpl_ready
);

  assign busy = cpl_valid & ~cpl_ready;

  always @(posedge clk) begin
    if (rst) begin
      rob_wen <= 2'b00;
    end else begin
      rob_wen <= {wr_valid & wr_bank, wr_valid & ~wr_bank};
    end
    rob_waddr <= wr_tag;
    rob_wdata <= wr_data;
  end

  // The completion goes out with the last beat's write.
  always @(posedge clk) begin
    if (rst | peer_rst) begin
      cpl_valid <= 1'b0;
    end else if (wr_valid & wr_last) begin
      cpl_valid <= 1'b1;
    end else if (cpl_ready) begin
      cpl_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (wr_valid & wr_last) begin
      cpl_data <= {wr_tag, wr_resp};
    end
  end

endmodule
