// Read tag allocation in circular order, tag table writes and read request headers.
module tl_tag_alloc (
  input  wire         clk,
  input  wire         rst,
  input  wire         peer_rst,
  input  wire         halt,                // no allocation while set

  // READ SPLITTER
  input  wire         rd_req,
  output wire         rd_gnt,
  input  wire [5:0]   rd_id,
  input  wire [3:0]   rd_peer,
  input  wire [38:0]  rd_line,
  input  wire         rd_two,              // two beats
  input  wire         rd_last,             // last tag of the burst
  input  wire         rd_err,              // answered locally, not sent

  // ATOMIC PATH
  input  wire         at_req,
  output wire         at_gnt,
  output wire [6:0]   at_tag,
  input  wire [5:0]   at_id,
  input  wire [5:0]   at_slot,
  input  wire         at_err,

  // POINTERS
  input  wire [7:0]   free_ptr,            // next tag to be freed, with wrap bit
  output wire [7:0]   alloc_ptr,           // next tag to be taken
  output wire [7:0]   written_ptr,         // tags below this have their table entry written

  // TAG TABLE
  output wire         tt_wen,
  output wire [6:0]   tt_waddr,
  output wire [63:0]  tt_wdata,

  // READ REQUEST HEADERS
  output wire         rh_valid,
  input  wire         rh_ready,
  output wire [73:0]  rh_data
);

  reg  [7:0]  next_tag;
  reg  [7:0]  written;
  reg         burst_open;                  // read burst has tags, its last still to come
  reg  [2:0]  atomic_owed;                 // read tags not yet matched by an atomic tag
  reg         tt_wen_q;
  reg  [6:0]  tt_waddr_q;
  reg  [15:0] tt_entry;
  wire        tag_free;
  wire        header_room;
  wire        rd_ok;
  wire        grant;
  wire        rh_push;
  wire [63:0] rh_header;

  // GRANT
  // R leaves in tag order, so an atomic takes a tag only between two read
  // bursts, never while one has some of its tags. To keep the share of a
  // tag-by-tag round robin, atomics win the gaps while read tags are owed.
  assign tag_free = ~((next_tag[6:0] == free_ptr[6:0]) & (next_tag[7] != free_ptr[7]));
  assign rd_ok = rd_req & (rd_err | header_room);
  assign rd_gnt = ~halt & tag_free & rd_ok & (burst_open | ~at_req | ~|atomic_owed);
  assign at_gnt = ~halt & tag_free & at_req & ~burst_open & (~rd_ok | |atomic_owed);
  assign grant = rd_gnt | at_gnt;
  assign at_tag = next_tag[6:0];

  always @(posedge clk) begin
    if (rst) begin
      next_tag <= 8'd0;
      written <= 8'd0;
      burst_open <= 1'b0;
      atomic_owed <= 3'd0;
      tt_wen_q <= 1'b0;
    end else begin
      next_tag <= next_tag + {7'd0, grant};
      written <= next_tag;
      tt_wen_q <= grant;
      if (rd_gnt) begin
        burst_open <= ~rd_last;
        if (~&atomic_owed) begin
          atomic_owed <= atomic_owed + 3'd1;
        end
      end else if (at_gnt & |atomic_owed) begin
        atomic_owed <= atomic_owed - 3'd1;
      end
    end
  end

  // TAG TABLE ENTRY
  // Layout: [5:0] ARID, [6] two beats, [7] last of burst, [8] atomic,
  // [14:9] write slot, [15] local error.
  always @(posedge clk) begin
    if (grant) begin
      tt_waddr_q <= next_tag[6:0];
      if (at_gnt) begin
        tt_entry <= {at_err, at_slot, 1'b1, 1'b1, 1'b0, at_id};
      end else begin
        tt_entry <= {rd_err, 6'd0, 1'b0, rd_last, rd_two, rd_id};
      end
    end
  end

  // READ REQUEST HEADER
  assign rh_push = rd_gnt & ~rd_err;
  assign rh_header = {3'd1, 2'd0, next_tag[6:0], 3'd0, rd_two, 1'b0, 8'd0, rd_line};

  tl_skid_buffer #(
    .WIDTH (74)
  ) u_header_buffer (
    .clk       (clk),
    .rst       (rst | peer_rst),
    .stop      (halt),
    .in_valid  (rh_push),
    .in_ready  (header_room),
    .in_data   ({rd_peer, 6'd0, rh_header}),
    .out_valid (rh_valid),
    .out_ready (rh_ready),
    .out_data  (rh_data)
  );

  assign alloc_ptr = next_tag;
  assign written_ptr = written;
  assign tt_wen = tt_wen_q;
  assign tt_waddr = tt_waddr_q;
  assign tt_wdata = {48'd0, tt_entry};

endmodule
