// Read-ahead of one inbound queue region, in header order.
module tl_inq_prefetch #(
  parameter WIDTH = 256,
  parameter ADDRESSED = 0                  // 1: each header names its first entry
) (
  input  wire             clk,
  input  wire             rst,             // own or link reset, empties the region
  input  wire             add_valid,       // a header was taken, its entries are complete
  input  wire [2:0]       add_count,
  input  wire [4:0]       add_offset,      // first entry, when ADDRESSED
  output wire             add_room,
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
  reg  [5:0]       gray;                   // its top bit is also the release pointer's
  reg              in_flight;
  reg  [1:0]       count;
  reg  [1:0]       write_slot;
  reg  [1:0]       read_slot;
  reg  [WIDTH-1:0] slot0;
  reg  [WIDTH-1:0] slot1;
  reg  [WIDTH-1:0] slot2;
  wire             pop;
  wire [5:0]       free_next;
  wire [5:0]       avail_added;

  // A read is asked for only when its beat has a slot, counting the read in
  // flight, so the request comes from registers alone.
  assign want = (avail != 6'd0) & (({1'b0, count} + {2'b00, in_flight}) < 3'd3);
  assign pop = out_valid & out_ready;
  assign avail_added = avail + (add_valid ? {3'd0, add_count} : 6'd0);

  always @(posedge clk) begin
    if (rst) begin
      avail <= 6'd0;
      gray <= 6'd0;
      in_flight <= 1'b0;
      count <= 2'd0;
      write_slot <= 2'd0;
      read_slot <= 2'd0;
    end else begin
      avail <= avail_added - {5'd0, grant};
      gray <= free_next ^ {1'b0, free_next[5:1]};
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

  generate
    if (ADDRESSED) begin : g_addressed

      // READ ORDER
      // Entries may be read out of region order, so each taken header
      // leaves its first entry and count in a job queue. Headers wait while
      // the queue is full.
      reg  [4:0] job_offset [0:15];
      reg  [2:0] job_count  [0:15];
      reg  [4:0] job_wptr;
      reg  [4:0] job_rptr;
      reg  [1:0] job_index;
      reg  [4:0] next_read;                // registered for the SRAM address
      wire       job_done;
      wire [4:0] job_head;

      assign add_room = (job_wptr[3:0] != job_rptr[3:0]) | (job_wptr[4] == job_rptr[4]);
      assign read_offset = next_read;
      assign job_done = grant & ({1'b0, job_index} + 3'd1 == job_count[job_rptr[3:0]]);
      assign job_head = job_rptr + {4'd0, job_done};

      always @(posedge clk) begin
        if (add_valid) begin
          job_offset[job_wptr[3:0]] <= add_offset;
          job_count[job_wptr[3:0]] <= add_count;
        end
      end

      always @(posedge clk) begin
        if (rst) begin
          job_wptr <= 5'd0;
          job_rptr <= 5'd0;
          job_index <= 2'd0;
        end else begin
          job_wptr <= job_wptr + {4'd0, add_valid};
          job_rptr <= job_head;
          if (grant) begin
            job_index <= job_done ? 2'd0 : job_index + 2'd1;
          end
        end
      end

      always @(posedge clk) begin
        if (job_head == job_wptr) begin
          next_read <= add_offset;
        end else if (job_done) begin
          next_read <= job_offset[job_head[3:0]];
        end else if (grant) begin
          next_read <= next_read + 5'd1;
        end
      end

      // RELEASE IN REGION ORDER
      // The pointer back to the writer passes only entries that have been
      // read, one a cycle, so its Gray code changes one bit at a time.
      reg  [31:0] taken;
      reg  [4:0]  free_ptr;
      wire        free_step;

      assign free_step = taken[free_ptr] | (grant & (read_offset == free_ptr));
      assign free_next = {gray[5], free_ptr} + {5'd0, free_step};

      always @(posedge clk) begin
        if (rst) begin
          taken <= 32'd0;
          free_ptr <= 5'd0;
        end else begin
          taken <= (taken | ({31'd0, grant} << read_offset)) & ~({31'd0, free_step} << free_ptr);
          free_ptr <= free_next[4:0];
        end
      end

    end else begin : g_sequential

      reg  [4:0] rptr;

      assign add_room = 1'b1;
      assign read_offset = rptr;
      assign free_next = {gray[5], rptr} + {5'd0, grant};

      always @(posedge clk) begin
        if (rst) begin
          rptr <= 5'd0;
        end else begin
          rptr <= free_next[4:0];
        end
      end

    end
  endgenerate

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

  assign rptr_gray = gray;
  assign out_valid = count != 2'd0;
  assign out_data = (read_slot == 2'd0) ? slot0 : ((read_slot == 2'd1) ? slot1 : slot2);

endmodule
