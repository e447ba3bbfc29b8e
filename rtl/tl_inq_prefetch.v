// Read-ahead of one inbound queue region, in entry order.
module tl_inq_prefetch #(
  parameter WIDTH = 256
) (
  input  wire             clk,
  input  wire             rst,             // own or link reset, empties the region
  input  wire             add_valid,       // a header was taken, its entries are complete
  input  wire [2:0]       add_count,
  output wire             want,
  input  wire             grant,
  output wire [4:0]       read_offset,
  output wire [5:0]       rptr_gray,
  input  wire [WIDTH-1:0] rdata,           // the cycle after grant
  output wire             out_valid,
  input  wire             out_ready,
  output wire [WIDTH-1:0] out_data
);

  reg  [5:0]       avail;                  // complete entries not yet read
  reg  [5:0]       rptr;
  reg  [5:0]       gray;
  reg              in_flight;
  reg  [1:0]       count;
  reg  [1:0]       write_slot;
  reg  [1:0]       read_slot;
  reg  [WIDTH-1:0] slot0;
  reg  [WIDTH-1:0] slot1;
  reg  [WIDTH-1:0] slot2;
  wire             pop;
  wire [5:0]       rptr_next;
  wire [5:0]       avail_added;

  // A read is asked for only when its beat has a slot, counting the read in
  // flight, so the request comes from registers alone.
  assign want = (avail != 6'd0) & (({1'b0, count} + {2'b00, in_flight}) < 3'd3);
  assign pop = out_valid & out_ready;
  assign rptr_next = rptr + {5'd0, grant};
  assign avail_added = avail + (add_valid ? {3'd0, add_count} : 6'd0);

  always @(posedge clk) begin
    if (rst) begin
      avail <= 6'd0;
      rptr <= 6'd0;
      gray <= 6'd0;
      in_flight <= 1'b0;
      count <= 2'd0;
      write_slot <= 2'd0;
      read_slot <= 2'd0;
    end else begin
      avail <= avail_added - {5'd0, grant};
      rptr <= rptr_next;
      gray <= rptr_next ^ {1'b0, rptr_next[5:1]};
      in_flight <= grant;
      count <= count + {1'b0, in_flight} - {1'b0, pop};
      if (in_flight) begin
        write_slot <= (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
      end
      if (pop) begin
        read_slot <= (read_slot == 2'd2) ? 2'd0 : read_slot + 2'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (in_flight & (write_slot == 2'd0)) begin
      slot0 <= rdata;
    end
    if (in_flight & (write_slot == 2'd1)) begin
      slot1 <= rdata;
    end
    if (in_flight & (write_slot == 2'd2)) begin
      slot2 <= rdata;
    end
  end

  assign read_offset = rptr[4:0];
  assign rptr_gray = gray;
  assign out_valid = count != 2'd0;
  assign out_data = (read_slot == 2'd0) ? slot0 : ((read_slot == 2'd1) ? slot1 : slot2);

endmodule
