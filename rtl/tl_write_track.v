// Write-ack slots for target writes and atomics, with B released in AW order.
module tl_write_track (
  input  wire         clk,
  input  wire         rst,
  input  wire         peer_rst,

  // ALLOCATION AT AW
  output wire         slot_free,
  output wire [5:0]   alloc_slot,
  input  wire         alloc,
  input  wire [5:0]   alloc_id,
  input  wire         alloc_atomic,

  // SAME-AWID ORDERING
  input  wire [5:0]   query_id,
  input  wire         query_atomic,
  output wire         conflict,            // an earlier write or atomic of the other kind is open

  // HANDED OVER OR ANSWERED LOCALLY, IN SLOT ORDER
  input  wire         issue,
  input  wire         issue_err,           // completes a plain write with SLVERR

  // COMPLETIONS
  input  wire         ack_valid,
  input  wire [7:0]   ack_data,            // {slot, resp}
  input  wire         ack_ready,           // registered, high from the cycle after rst and peer_rst end
  input  wire         atomic_done,         // from the release of an atomic's tag
  input  wire [5:0]   atomic_slot,
  input  wire [1:0]   atomic_resp,

  // B CHANNEL
  output wire         b_valid,
  input  wire         b_ready,
  output wire [5:0]   b_id,
  output wire [1:0]   b_resp
);

  reg  [6:0]  next_slot;
  reg  [6:0]  issue_ptr;
  reg  [6:0]  head_ptr;
  reg  [6:0]  flush_end;
  reg         flushing;
  reg  [63:0] busy;
  reg  [63:0] done;
  reg  [63:0] atomic;
  reg  [5:0]  bid [0:63];
  reg  [1:0]  resp [0:63];
  reg         ack_hold;
  reg  [5:0]  ack_slot;
  reg  [1:0]  ack_resp;
  reg         bvalid_q;
  reg  [5:0]  bid_q;
  reg  [1:0]  bresp_q;
  reg  [63:0] open_match;
  wire [5:0]  head;
  wire        head_issued;
  wire        head_flushed;
  wire        head_ready;
  wire        release_slot;
  integer     s;

  // ALLOCATION
  assign slot_free = ~((next_slot[5:0] == head_ptr[5:0]) & (next_slot[6] != head_ptr[6]));
  assign alloc_slot = next_slot[5:0];

  always @(posedge clk) begin
    if (rst) begin
      next_slot <= 7'd0;
      issue_ptr <= 7'd0;
    end else begin
      next_slot <= next_slot + {6'd0, alloc};
      issue_ptr <= issue_ptr + {6'd0, issue};
    end
  end

  always @(posedge clk) begin
    if (alloc) begin
      bid[next_slot[5:0]] <= alloc_id;
    end
  end

  // ORDERING CHECK
  always @(*) begin
    for (s = 0; s < 64; s = s + 1) begin
      open_match[s] = busy[s] & ~done[s] & (atomic[s] != query_atomic) & (bid[s] == query_id);
    end
  end

  assign conflict = |open_match;

  // ACK INPUT REGISTER
  always @(posedge clk) begin
    if (rst | peer_rst) begin
      ack_hold <= 1'b0;
    end else begin
      ack_hold <= ack_valid & ack_ready;
    end
  end

  always @(posedge clk) begin
    if (ack_valid & ack_ready) begin
      ack_slot <= ack_data[7:2];
      ack_resp <= ack_data[1:0];
    end
  end

  // SLOT STATE
  always @(posedge clk) begin
    for (s = 0; s < 64; s = s + 1) begin
      if (rst) begin
        busy[s] <= 1'b0;
        done[s] <= 1'b0;
      end else if (alloc & (next_slot[5:0] == s[5:0])) begin
        busy[s] <= 1'b1;
        done[s] <= 1'b0;
      end else begin
        if (release_slot & (head == s[5:0])) begin
          busy[s] <= 1'b0;
        end
        if ((ack_hold & (ack_slot == s[5:0])) | (atomic_done & (atomic_slot == s[5:0])) | (issue & issue_err & (issue_ptr[5:0] == s[5:0]))) begin
          done[s] <= 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    for (s = 0; s < 64; s = s + 1) begin
      if (alloc & (next_slot[5:0] == s[5:0])) begin
        atomic[s] <= alloc_atomic;
      end
      if (ack_hold & (ack_slot == s[5:0])) begin
        resp[s] <= ack_resp;
      end else if (atomic_done & (atomic_slot == s[5:0])) begin
        resp[s] <= atomic_resp;
      end else if (issue & issue_err & (issue_ptr[5:0] == s[5:0])) begin
        resp[s] <= 2'b10;
      end
    end
  end

  // LINK RESET FLUSH
  // Plain writes handed over before the link reset will never be acked, so
  // they complete with SLVERR. An atomic is left to the release of its tag.
  always @(posedge clk) begin
    if (rst) begin
      flushing <= 1'b0;
      flush_end <= 7'd0;
    end else if (peer_rst) begin
      flushing <= 1'b1;
      flush_end <= issue_ptr;
    end else if (head_ptr == flush_end) begin
      flushing <= 1'b0;
    end
  end

  // B RELEASE
  assign head = head_ptr[5:0];
  assign head_issued = head_ptr != issue_ptr;
  assign head_flushed = flushing & (head_ptr != flush_end) & ~atomic[head];
  assign head_ready = head_issued & (done[head] | head_flushed);
  assign release_slot = head_ready & (~bvalid_q | b_ready) & ~rst;

  always @(posedge clk) begin
    if (rst) begin
      head_ptr <= 7'd0;
      bvalid_q <= 1'b0;
    end else begin
      head_ptr <= head_ptr + {6'd0, release_slot};
      if (release_slot) begin
        bvalid_q <= 1'b1;
      end else if (b_ready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (release_slot) begin
      bid_q <= bid[head];
      bresp_q <= done[head] ? resp[head] : 2'b10;
    end
  end

  assign b_valid = bvalid_q;
  assign b_id = bid_q;
  assign b_resp = bresp_q;

endmodule
