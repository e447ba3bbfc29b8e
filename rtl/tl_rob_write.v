// Writes response beats into the reorder buffer and posts each completed tag.
module tl_rob_write (
  input  wire         clk,
  input  wire         rst,
  input  wire         peer_rst,
  input  wire         wr_valid,
  input  wire [6:0]   wr_tag,
  input  wire         wr_bank,
  input  wire         wr_last,
  input  wire [1:0]   wr_resp,
  output reg  [1:0]   rob_wen,
  output reg  [6:0]   rob_waddr,
  output reg          cpl_valid,
  output reg  [8:0]   cpl_data
);

  always @(posedge clk) begin
    if (rst) begin
      rob_wen <= 2'b00;
    end else begin
      rob_wen <= {wr_valid & wr_bank, wr_valid & ~wr_bank};
    end
    rob_waddr <= wr_tag;
  end

  // The completion goes out with the last beat's write. It is not held:
  // completions come at most four in five link cycles and the release side
  // pops one every fabric cycle, so the FIFO never fills.
  always @(posedge clk) begin
    if (rst | peer_rst) begin
      cpl_valid <= 1'b0;
    end else begin
      cpl_valid <= wr_valid & wr_last;
    end
  end

  always @(posedge clk) begin
    if (wr_valid & wr_last) begin
      cpl_data <= {wr_tag, wr_resp};
    end
  end

endmodule
