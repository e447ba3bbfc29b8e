// Data beats that follow a request header on the link.
module tl_msg_beats (
  input  wire [63:0] hdr,
  output reg  [4:0]  data_beats
);

  wire [2:0] kind;
  wire [3:0] len;

  assign kind = hdr[63:61];
  assign len = hdr[51:48];

  // Atomic operation code 9 (COMPARE) carries two operand beats.
  always @(*) begin
    case (kind)
      3'd2: data_beats = {1'b0, len} + 5'd1;
      3'd3: data_beats = (len == 4'd9) ? 5'd2 : 5'd1;
      default: data_beats = 5'd0;
    endcase
  end

endmodule
