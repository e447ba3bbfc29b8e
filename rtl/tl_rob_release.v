// Release of completed read and atomic tags in tag order onto the R channel.
module tl_rob_release (
  input  wire         clk,
  input  wire         rst,
  input  wire         peer_rst,

  // TAG POINTERS
  input  wire [7:0]   alloc_ptr,
  input  wire [7:0]   written_ptr,
  output wire [7:0]   free_ptr,

  // COMPLETIONS
  input  wire         cpl_valid,
  input  wire [8:0]   cpl_data,            // {tag, resp}
  input  wire         cpl_ready,           // registered, high from the cycle after rst and peer_rst end

  // TAG TABLE READ
  output wire         tt_ren,
  output wire [6:0]   tt_raddr,
  input  wire [63:0]  tt_rdata,

  // REORDER BUFFER READ
  output wire [1:0]   rob_ren,
  output wire [6:0]   rob_raddr0,
  output wire [6:0]   rob_raddr1,
  input  wire [255:0] rob_rdata0,
  input  wire [255:0] rob_rdata1,

  // ATOMIC WRITE SLOT COMPLETION
  output wire         atomic_done,
  output wire [5:0]   atomic_slot,
  output wire [1:0]   atomic_resp,

  // R CHANNEL
  output wire         r_valid,
  input  wire         r_ready,
  output wire [5:0]   r_id,
  output wire [255:0] r_data,
  output wire [1:0]   r_resp,
  output wire         r_last
);

  // COMPLETION REGISTER
  reg         cpl_hold;
  reg  [6:0]  cpl_tag;
  reg  [1:0]  cpl_resp;

  always @(posedge clk) begin
    if (rst | peer_rst) begin
      cpl_hold <= 1'b0;
    end else begin
      cpl_hold <= cpl_valid & cpl_ready;
    end
  end

  always @(posedge clk) begin
    if (cpl_valid & cpl_ready) begin
      cpl_tag <= cpl_data[8:2];
      cpl_resp <= cpl_data[1:0];
    end
  end

  // TAG TABLE PREFETCH
  // Entries of the tags next in line are read ahead into a small queue, so a
  // tag's ARID and beat count are in flops by the time it is done.
  reg  [7:0]  fetch_ptr;
  reg         fetch_land;
  reg  [2:0]  queue_used;                  // entries held plus the read in flight
  reg  [1:0]  queue_wr;
  reg  [1:0]  queue_rd;
  reg  [15:0] queue [0:3];
  wire        fetch;
  wire        finish;

  assign fetch = (fetch_ptr != written_ptr) & ~queue_used[2] & ~rst;

  always @(posedge clk) begin
    if (rst) begin
      fetch_ptr <= 8'd0;
      fetch_land <= 1'b0;
      queue_used <= 3'd0;
      queue_wr <= 2'd0;
      queue_rd <= 2'd0;
    end else begin
      fetch_ptr <= fetch_ptr + {7'd0, fetch};
      fetch_land <= fetch;
      queue_used <= queue_used + {2'd0, fetch} - {2'd0, finish};
      queue_wr <= queue_wr + {1'b0, fetch_land};
      queue_rd <= queue_rd + {1'b0, finish};
    end
  end

  always @(posedge clk) begin
    if (fetch_land) begin
      queue[queue_wr] <= tt_rdata[15:0];
    end
  end

  // Head entry fields, as written by the tag allocator.
  reg  [7:0]  head_ptr;
  wire [15:0] head_entry;
  wire [6:0]  head;
  wire        head_known;
  wire [5:0]  head_id;
  wire        head_two;
  wire        head_last;
  wire        head_atomic;
  wire [5:0]  head_slot;
  wire        head_local;

  assign head = head_ptr[6:0];
  assign head_entry = queue[queue_rd];
  assign head_known = queue_used != {2'd0, fetch_land};
  assign head_id = head_entry[5:0];
  assign head_two = head_entry[6];
  assign head_last = head_entry[7];
  assign head_atomic = head_entry[8];
  assign head_slot = head_entry[14:9];
  assign head_local = head_entry[15];

  // DONE BITS
  reg  [127:0] done;
  reg  [1:0]   resp [0:127];
  integer      t;

  always @(posedge clk) begin
    for (t = 0; t < 128; t = t + 1) begin
      if (rst) begin
        done[t] <= 1'b0;
      end else if (finish & (head == t[6:0])) begin
        done[t] <= 1'b0;
      end else if (cpl_hold & (cpl_tag == t[6:0])) begin
        done[t] <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    for (t = 0; t < 128; t = t + 1) begin
      if (cpl_hold & (cpl_tag == t[6:0])) begin
        resp[t] <= cpl_resp;
      end
    end
  end

  // LINK RESET FLUSH
  // Tags taken before the link reset that have no completion are released
  // with SLVERR. The allocator is halted meanwhile, so alloc_ptr marks the end.
  reg         flushing;
  reg  [7:0]  flush_end;

  always @(posedge clk) begin
    if (rst) begin
      flushing <= 1'b0;
      flush_end <= 8'd0;
    end else if (peer_rst) begin
      flushing <= 1'b1;
      flush_end <= alloc_ptr;
    end else if (head_ptr == flush_end) begin
      flushing <= 1'b0;
    end
  end

  // RELEASE
  reg         beat_one;                    // second beat of the head tag is next
  reg         pend_valid;                  // ROB data of the last issue is on rob_rdata
  reg         pend_bank;
  reg         pend_zero;
  reg  [5:0]  pend_id;
  reg         pend_last;
  reg         out_valid;
  reg  [5:0]  out_id;
  reg  [255:0] out_data;
  reg  [1:0]  out_resp;
  reg         out_last;
  reg         slot_done;
  reg  [5:0]  slot_q;
  reg  [1:0]  slot_resp;
  wire        head_done;
  wire        head_bypass;
  wire        head_flushed;
  wire        head_error;
  wire        out_free;
  wire        pend_move;
  wire        issue;

  assign head_bypass = cpl_hold & (cpl_tag == head);
  assign head_flushed = flushing & (head_ptr != flush_end);
  assign head_done = done[head] | head_bypass | head_local | head_flushed;
  assign head_error = head_local | (done[head] ? resp[head][1] : (head_bypass ? cpl_resp[1] : 1'b1));

  assign out_free = ~out_valid | r_ready;
  assign pend_move = pend_valid & out_free;
  assign issue = head_known & head_done & (~pend_valid | out_free) & ~rst;
  assign finish = issue & (~head_two | beat_one);

  always @(posedge clk) begin
    if (rst) begin
      head_ptr <= 8'd0;
      beat_one <= 1'b0;
      pend_valid <= 1'b0;
      out_valid <= 1'b0;
      slot_done <= 1'b0;
    end else begin
      head_ptr <= head_ptr + {7'd0, finish};
      if (finish) begin
        beat_one <= 1'b0;
      end else if (issue) begin
        beat_one <= 1'b1;
      end
      pend_valid <= issue | (pend_valid & ~pend_move);
      if (pend_move) begin
        out_valid <= 1'b1;
      end else if (r_ready) begin
        out_valid <= 1'b0;
      end
      slot_done <= finish & head_atomic;
    end
  end

  always @(posedge clk) begin
    if (issue) begin
      pend_bank <= beat_one;
      pend_zero <= head_error;
      pend_id <= head_id;
      pend_last <= head_last & finish;
    end
  end

  always @(posedge clk) begin
    if (pend_move) begin
      out_id <= pend_id;
      out_resp <= {pend_zero, 1'b0};
      out_last <= pend_last;
      if (pend_zero) begin
        out_data <= 256'd0;
      end else if (pend_bank) begin
        out_data <= rob_rdata1;
      end else begin
        out_data <= rob_rdata0;
      end
    end
  end

  always @(posedge clk) begin
    if (finish) begin
      slot_q <= head_slot;
      slot_resp <= {head_error, 1'b0};
    end
  end

  // A beat that will read as zero skips the ROB read.
  assign rob_ren = {issue & beat_one & ~head_error, issue & ~beat_one & ~head_error};
  assign rob_raddr0 = head;
  assign rob_raddr1 = head;
  assign tt_ren = fetch;
  assign tt_raddr = fetch_ptr[6:0];
  assign free_ptr = head_ptr;
  assign atomic_done = slot_done;
  assign atomic_slot = slot_q;
  assign atomic_resp = slot_resp;
  assign r_valid = out_valid;
  assign r_id = out_id;
  assign r_data = out_data;
  assign r_resp = out_resp;
  assign r_last = out_last;

endmodule
