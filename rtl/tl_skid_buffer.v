// Buffer of two or more entries with a registered ready and the head in a register.
module tl_skid_buffer #(
  parameter WIDTH = 8,
  parameter DEPTH = 2                      // at least 2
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

  localparam COUNT_W = $clog2(DEPTH + 1);

  reg  [COUNT_W-1:0] count;
  reg                ready_q;
  reg  [WIDTH-1:0]   head;
  reg  [WIDTH*(DEPTH-1)-1:0] tail;         // entries behind the head, oldest at the bottom
  reg  [WIDTH*(DEPTH-1)-1:0] tail_next;
  wire               push;
  wire               pop;
  wire               to_head;
  wire [COUNT_W-1:0] slot;                 // tail entry that a push fills
  reg  [COUNT_W-1:0] count_next;
  integer            e;

  assign push = in_valid & ready_q;
  assign pop = out_ready & (count != 0);
  assign to_head = (count == 0) | ((count == 1) & pop);
  assign slot = count - 1'b1 - {{(COUNT_W-1){1'b0}}, pop};

  always @(*) begin
    count_next = count;
    if (push & ~pop) begin
      count_next = count + 1'b1;
    end else if (pop & ~push) begin
      count_next = count - 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      count <= 0;
      ready_q <= 1'b0;
    end else begin
      count <= count_next;
      ready_q <= ~stop & (count_next != DEPTH);
    end
  end

  // ENTRIES
  // The tail shifts toward the head at each pop, and a push fills the entry
  // behind the last one kept, so the head loads only from the first tail
  // entry or from the input.
  always @(posedge clk) begin
    if (pop & (count > 1)) begin
      head <= tail[WIDTH-1:0];
    end else if (push & to_head) begin
      head <= in_data;
    end
  end

  always @(*) begin
    tail_next = tail;
    for (e = 0; e < DEPTH - 2; e = e + 1) begin
      if (pop) begin
        tail_next[e*WIDTH +: WIDTH] = tail[(e+1)*WIDTH +: WIDTH];
      end
    end
    for (e = 0; e < DEPTH - 1; e = e + 1) begin
      if (push & ~to_head & (slot == e[COUNT_W-1:0])) begin
        tail_next[e*WIDTH +: WIDTH] = in_data;
      end
    end
  end

  always @(posedge clk) begin
    tail <= tail_next;
  end

  assign in_ready = ready_q;
  assign out_valid = count != 0;
  assign out_data = head;

endmodule
