// Small single-clock FIFO of peer numbers waiting for a credit return.
module tl_peer_fifo (
  input  wire       clk,
  input  wire       rst,
  input  wire       push,
  input  wire [3:0] push_peer,
  input  wire       pop,
  output wire       valid,
  output wire [3:0] peer
);

  reg [3:0] slots [0:7];
  reg [3:0] wptr;                          // wrap bit and offset
  reg [3:0] rptr;
  wire      full;

  assign valid = wptr != rptr;
  assign full = (wptr[2:0] == rptr[2:0]) & (wptr[3] != rptr[3]);
  assign peer = slots[rptr[2:0]];

  always @(posedge clk) begin
    if (rst) begin
      wptr <= 4'd0;
      rptr <= 4'd0;
    end else begin
      if (push & ~full) begin
        wptr <= wptr + 4'd1;
      end
      if (pop & valid) begin
        rptr <= rptr + 4'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (push & ~full) begin
      slots[wptr[2:0]] <= push_peer;
    end
  end

endmodule
