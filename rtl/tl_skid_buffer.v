// Two-entry buffer with a registered ready and the head in a register.
module tl_skid_buffer #(
  parameter WIDTH = 8
) (
  input  wire             clk,
  input  wire             rst,             // clears the contents
  input  wire             stop,            // holds in_ready low from the next cycle
  input  wire             in_valid,
  output wire             in_ready,
  input  wire [WIDTH-1:0] in_data,
  output wire             out_valid,
  input  wire             out_ready,
  output wire [WIDTH-1:0] out_data
);

  reg  [1:0]       count;
  reg              ready_q;
  reg  [WIDTH-1:0] head;
  reg  [WIDTH-1:0] tail;
  wire             push;
  wire             pop;
  reg  [1:0]       count_next;

  assign push = in_valid & ready_q;
  assign pop = out_ready & (count != 2'd0);

  always @(*) begin
    count_next = count;
    if (push & ~pop) begin
      count_next = count + 2'd1;
    end else if (pop & ~push) begin
      count_next = count - 2'd1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      count <= count_next;
      ready_q <= ~stop & (count_next != 2'd2);
    end
  end

  // ENTRIES
  always @(posedge clk) begin
    if (count == 2'd2) begin
      if (pop) begin
        head <= tail;
      end
    end else if (push & ((count == 2'd0) | pop)) begin
      head <= in_data;
    end
  end

  always @(posedge clk) begin
    if (push & (count != 2'd0) & ~pop) begin
      tail <= in_data;
    end
  end

  assign in_ready = ready_q;
  assign out_valid = count != 2'd0;
  assign out_data = head;

endmodule
