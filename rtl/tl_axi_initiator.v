// AXI4 initiator to local memory for requests from remote peers.
module tl_axi_initiator (
  input  wire         clk,
  input  wire         rst,
  input  wire         rst_async,
  input  wire         peer_rst,

  // AXI4 INITIATOR
  output wire         ini_awvalid,
  input  wire         ini_awready,
  output wire [5:0]   ini_awid,
  output wire [43:0]  ini_awaddr,
  output wire [7:0]   ini_awlen,
  output wire [2:0]   ini_awsize,
  output wire [1:0]   ini_awburst,
  output wire         ini_wvalid,
  input  wire         ini_wready,
  output wire [255:0] ini_wdata,
  output wire [31:0]  ini_wstrb,
  output wire         ini_wlast,
  input  wire         ini_bvalid,
  output wire         ini_bready,
  input  wire [5:0]   ini_bid,
  input  wire [1:0]   ini_bresp,
  output wire         ini_arvalid,
  input  wire         ini_arready,
  output wire [5:0]   ini_arid,
  output wire [43:0]  ini_araddr,
  output wire [7:0]   ini_arlen,
  output wire [2:0]   ini_arsize,
  output wire [1:0]   ini_arburst,
  input  wire         ini_rvalid,
  output wire         ini_rready,
  input  wire [5:0]   ini_rid,
  input  wire [255:0] ini_rdata,
  input  wire [1:0]   ini_rresp,
  input  wire         ini_rlast,

  // PLAIN READS
  input  wire         rd_valid,
  output wire         rd_ready,
  input  wire [3:0]   rd_peer,
  input  wire [5:0]   rd_record,
  input  wire [1:0]   rd_epoch,
  input  wire [6:0]   rd_tag,
  input  wire         rd_len,
  input  wire [38:0]  rd_line,

  // PLAIN WRITE FRAGMENTS
  input  wire         wr_valid,
  output wire         wr_ready,
  input  wire [3:0]   wr_peer,
  input  wire [5:0]   wr_record,
  input  wire [1:0]   wr_epoch,
  input  wire [6:0]   wr_slot,
  input  wire         wr_first,
  input  wire         wr_last,
  input  wire         wr_poison,
  input  wire [1:0]   wr_len,
  input  wire [38:0]  wr_first_line,
  input  wire [38:0]  wr_last_line,
  input  wire         wr_crosses,
  input  wire         wd_valid,
  output wire         wd_ready,
  input  wire [255:0] wd_data,
  input  wire [31:0]  wd_strobe,
  input  wire         wd_poison,
  input  wire [38:0]  probe_h_line,
  input  wire [38:0]  probe_c_line,
  output wire         probe_h_hit,
  output wire         probe_c_hit,

  // ATOMIC UNIT
  input  wire         atom_ar_valid,
  output wire         atom_ar_ready,
  input  wire [38:0]  atom_ar_line,
  output wire         atom_r_valid,
  input  wire         atom_r_ready,
  output wire [255:0] atom_r_data,
  output wire [1:0]   atom_r_resp,
  input  wire         atom_w_valid,
  output wire         atom_w_ready,
  input  wire [3:0]   atom_w_index,
  input  wire [38:0]  atom_w_line,
  input  wire [255:0] atom_w_data,
  input  wire [31:0]  atom_w_strobe,
  output wire         atom_b_valid,
  output wire [3:0]   atom_b_index,
  output wire [1:0]   atom_b_resp,
  input  wire         atom_rsp_valid,
  output wire         atom_rsp_ready,
  input  wire [73:0]  atom_rsp_entry,
  input  wire [255:0] atom_rsp_data,

  // RESPONSES
  output wire         rsp_valid,
  input  wire         rsp_ready,
  output wire [73:0]  rsp_entry,
  output wire [511:0] rsp_data,
  output wire [15:0]  err_mem_gray
);

  // AXI IDs: 00_0000 every plain read, 01_0sss plain write tracker slot,
  // 10_0000 every atomic read, 10_eeee atomic table entry (write).
  genvar  g;

  // CHANNEL BUFFERS
  wire         ar_push;
  wire         ar_room;
  wire [45:0]  ar_in;
  wire         ar_out_valid;
  wire [45:0]  ar_out;
  wire         aw_push;
  wire         aw_room;
  wire [46:0]  aw_in;
  wire         aw_out_valid;
  wire [46:0]  aw_out;
  wire         w_push;
  wire         w_room;
  wire [288:0] w_in;
  wire         w_out_valid;
  wire [288:0] w_out;
  wire         r_room;
  wire         r_valid;
  wire         r_pop;
  wire [259:0] r_out;
  wire         b_room;
  wire         b_valid;
  wire         b_pop;
  wire [7:0]   b_out;

  tl_skid_buffer #(
    .WIDTH (46)
  ) u_ar (
    .clk       (clk),
    .rst       (rst),
    .stop      (1'b0),
    .in_valid  (ar_push),
    .in_ready  (ar_room),
    .in_data   (ar_in),
    .out_valid (ar_out_valid),
    .out_ready (ini_arready),
    .out_data  (ar_out)
  );

  tl_skid_buffer #(
    .WIDTH (47)
  ) u_aw (
    .clk       (clk),
    .rst       (rst),
    .stop      (1'b0),
    .in_valid  (aw_push),
    .in_ready  (aw_room),
    .in_data   (aw_in),
    .out_valid (aw_out_valid),
    .out_ready (ini_awready),
    .out_data  (aw_out)
  );

  // A beat waits here from the cycle after its push until memory takes it.
  // At one atomic write a cycle, with AW taken at once and W D cycles later,
  // the buffer holds D + 1 beats, so six entries keep the registered ready
  // high for D up to four.
  tl_skid_buffer #(
    .WIDTH (289),
    .DEPTH (6)
  ) u_w (
    .clk       (clk),
    .rst       (rst),
    .stop      (1'b0),
    .in_valid  (w_push),
    .in_ready  (w_room),
    .in_data   (w_in),
    .out_valid (w_out_valid),
    .out_ready (ini_wready),
    .out_data  (w_out)
  );

  tl_skid_buffer #(
    .WIDTH (260)
  ) u_r (
    .clk       (clk),
    .rst       (rst),
    .stop      (1'b0),
    .in_valid  (ini_rvalid),
    .in_ready  (r_room),
    .in_data   ({ini_rid[5], ini_rdata, ini_rresp, ini_rlast}),
    .out_valid (r_valid),
    .out_ready (r_pop),
    .out_data  (r_out)
  );

  tl_skid_buffer #(
    .WIDTH (8)
  ) u_b (
    .clk       (clk),
    .rst       (rst),
    .stop      (1'b0),
    .in_valid  (ini_bvalid),
    .in_ready  (b_room),
    .in_data   ({ini_bid, ini_bresp}),
    .out_valid (b_valid),
    .out_ready (b_pop),
    .out_data  (b_out)
  );

  // PORT OUTPUTS
  assign ini_arvalid = ar_out_valid & ~rst_async;
  assign ini_arid = ar_out[45:40];
  assign ini_araddr = {ar_out[39:1], 5'd0};
  assign ini_arlen = {7'd0, ar_out[0]};
  assign ini_arsize = 3'd5;
  assign ini_arburst = 2'b01;
  assign ini_awvalid = aw_out_valid & ~rst_async;
  assign ini_awid = aw_out[46:41];
  assign ini_awaddr = {aw_out[40:2], 5'd0};
  assign ini_awlen = {6'd0, aw_out[1:0]};
  assign ini_awsize = 3'd5;
  assign ini_awburst = 2'b01;
  assign ini_wvalid = w_out_valid & ~rst_async;
  assign ini_wdata = w_out[288:33];
  assign ini_wstrb = w_out[32:1];
  assign ini_wlast = w_out[0];
  assign ini_rready = r_room & ~rst_async;
  assign ini_bready = b_room & ~rst_async;

  // RESPONSE OUTPUT ARBITRATION
  reg          o_valid;
  reg  [24:0]  o_entry;                 // bits 73:52 and 48:46, the others are zero
  reg  [511:0] o_data;
  reg  [1:0]   last_source;              // 0 read, 1 write ack, 2 atomic
  wire         o_load;
  wire         want_read;
  wire         want_ack;
  wire         grant_read;
  wire         grant_ack;
  wire         grant_atom;
  wire [73:0]  read_entry;
  wire [511:0] read_data;
  wire [73:0]  ack_entry;

  // Round robin, starting after the source served last
  assign o_load = (~o_valid | rsp_ready) & ~peer_rst;
  assign grant_read = o_load & want_read
                    & ((last_source == 2'd2)
                     | ((last_source == 2'd1) & ~atom_rsp_valid)
                     | ((last_source == 2'd0) & ~atom_rsp_valid & ~want_ack));
  assign grant_ack = o_load & want_ack
                   & ((last_source == 2'd0)
                    | ((last_source == 2'd2) & ~want_read)
                    | ((last_source == 2'd1) & ~want_read & ~atom_rsp_valid));
  assign grant_atom = o_load & atom_rsp_valid
                    & ((last_source == 2'd1)
                     | ((last_source == 2'd0) & ~want_ack)
                     | ((last_source == 2'd2) & ~want_read & ~want_ack));
  assign atom_rsp_ready = grant_atom;

  always @(posedge clk) begin
    if (rst | peer_rst) begin
      o_valid <= 1'b0;
      last_source <= 2'd0;
    end else begin
      if (o_load) begin
        o_valid <= grant_read | grant_ack | grant_atom;
      end
      if (grant_read) begin
        last_source <= 2'd0;
      end else if (grant_ack) begin
        last_source <= 2'd1;
      end else if (grant_atom) begin
        last_source <= 2'd2;
      end
    end
  end

  always @(posedge clk) begin
    if (grant_read) begin
      o_entry <= {read_entry[73:52], read_entry[48:46]};
      o_data <= read_data;
    end else if (grant_ack) begin
      o_entry <= {ack_entry[73:52], ack_entry[48:46]};
    end else if (grant_atom) begin
      o_entry <= {atom_rsp_entry[73:52], atom_rsp_entry[48:46]};
      o_data <= {256'd0, atom_rsp_data};
    end
  end

  assign rsp_valid = o_valid;
  assign rsp_entry = {o_entry[24:3], 3'd0, o_entry[2:0], 46'd0};
  assign rsp_data = o_data;

  // READ ISSUE
  // Plain reads share one ID, so their beats return in issue order and only
  // one first beat of a two-beat read is ever waiting. Slots are taken and
  // freed in circular order.
  reg  [3:0]   read_alloc;
  reg  [3:0]   read_retire;
  reg  [7:0]   slot_dropped;
  reg  [3:0]   slot_peer [0:7];
  reg  [5:0]   slot_record [0:7];
  reg  [1:0]   slot_epoch [0:7];
  reg  [6:0]   slot_tag [0:7];
  reg          slot_len [0:7];
  reg  [255:0] first_beat;
  reg  [1:0]   first_resp;
  wire         slots_full;
  wire [2:0]   free_slot;
  reg          prefer_atom_read;
  wire         read_can;
  wire         grant_plain_read;
  wire         grant_atom_read;

  assign slots_full = (read_alloc[3] != read_retire[3]) & (read_alloc[2:0] == read_retire[2:0]);
  assign free_slot = read_alloc[2:0];
  assign read_can = rd_valid & ~slots_full & ~peer_rst;
  assign grant_atom_read = atom_ar_valid & ar_room & (~read_can | prefer_atom_read);
  assign grant_plain_read = read_can & ar_room & ~grant_atom_read;
  assign atom_ar_ready = grant_atom_read;
  assign rd_ready = grant_plain_read;
  assign ar_push = grant_atom_read | grant_plain_read;
  assign ar_in = grant_atom_read ? {6'b100000, atom_ar_line, 1'b0}
                                 : {6'b000000, rd_line, rd_len};

  always @(posedge clk) begin
    if (rst) begin
      prefer_atom_read <= 1'b0;
    end else if (ar_push) begin
      prefer_atom_read <= grant_plain_read;
    end
  end

  // READ DATA
  wire [255:0] r_data;
  wire [1:0]   r_resp;
  wire         r_last;
  wire         r_atomic;
  wire [2:0]   r_slot;
  wire [1:0]   prior_resp;
  wire [1:0]   read_resp;
  wire [5:0]   b_id;
  wire [1:0]   b_resp;
  wire         b_atomic;
  wire [2:0]   b_slot;
  wire         b_stall;

  assign r_data = r_out[258:3];
  assign r_resp = r_out[2:1];
  assign r_last = r_out[0];
  assign r_atomic = r_out[259];
  assign r_slot = read_retire[2:0];
  assign b_id = b_out[7:2];
  assign b_resp = b_out[1:0];
  assign b_atomic = b_id[5];
  assign b_slot = b_id[2:0];

  // Atomic reads share one ID, so their data returns in issue order and
  // waits at the head until the atomic unit executes. An error beat also
  // waits for an error B to leave first, to keep the error count in steps
  // of one without making B wait on the atomic unit.
  assign atom_r_valid = r_valid & r_atomic & ~(r_resp[1] & b_valid & b_resp[1]);
  assign atom_r_data = r_data;
  assign atom_r_resp = r_resp;

  assign want_read = r_valid & ~r_atomic & r_last & ~slot_dropped[r_slot];
  assign r_pop = r_atomic ? (atom_r_valid & atom_r_ready)
                          : (r_valid & (~r_last | slot_dropped[r_slot] | grant_read));
  assign prior_resp = slot_len[r_slot] & r_last ? first_resp : 2'b00;
  assign read_resp = (r_resp > prior_resp) ? r_resp : prior_resp;
  assign read_entry = {slot_peer[r_slot], slot_record[r_slot], 3'd4, slot_epoch[r_slot],
                       slot_tag[r_slot], 3'd0, slot_len[r_slot], read_resp, 46'd0};
  assign read_data = {r_data, slot_len[r_slot] ? first_beat : r_data} & {512{~read_resp[1]}};

  always @(posedge clk) begin
    if (rst) begin
      read_alloc <= 4'd0;
      read_retire <= 4'd0;
      slot_dropped <= 8'd0;
    end else begin
      if (r_pop & ~r_atomic & r_last) begin
        read_retire <= read_retire + 4'd1;
      end
      if (grant_plain_read) begin
        read_alloc <= read_alloc + 4'd1;
        slot_dropped[free_slot] <= 1'b0;
      end
      if (peer_rst) begin
        slot_dropped <= 8'hff;
      end
    end
  end

  always @(posedge clk) begin
    if (grant_plain_read) begin
      slot_peer[free_slot] <= rd_peer;
      slot_record[free_slot] <= rd_record;
      slot_epoch[free_slot] <= rd_epoch;
      slot_tag[free_slot] <= rd_tag;
      slot_len[free_slot] <= rd_len;
    end
    if (r_pop & ~r_atomic & ~r_last) begin
      first_beat <= r_data;
      first_resp <= r_resp;
    end
  end

  // WRITE ISSUE
  // A fragment's AW leaves when it is taken and its beats follow in order.
  // An atomic write goes only when no fragment has beats left, with AW and
  // W together. After a link reset the remaining beats of taken fragments
  // go with no strobes.
  reg  [1:0]   burst_count;
  reg  [1:0]   head_left;
  reg          head_zero;
  reg  [1:0]   second_len;
  reg          second_zero;
  reg          prefer_atom_write;
  reg  [3:0]   wt_alloc;
  reg  [3:0]   wt_retire;
  wire         tracker_full;
  wire         plain_can;
  wire         atom_can;
  wire         atom_go;
  wire         plain_go;
  wire         beat_push;
  wire         head_done;
  wire [31:0]  beat_strobe;

  assign tracker_full = (wt_alloc[3] != wt_retire[3]) & (wt_alloc[2:0] == wt_retire[2:0]);
  assign plain_can = (burst_count != 2'd2) & ~tracker_full & aw_room & ~peer_rst;
  assign atom_can = (burst_count == 2'd0) & aw_room & w_room & ~peer_rst;
  assign atom_go = atom_w_valid & atom_can & (~(wr_valid & plain_can) | prefer_atom_write);
  assign plain_go = wr_valid & plain_can & ~atom_go & ~(atom_w_valid & prefer_atom_write);
  assign atom_w_ready = atom_go;
  assign wr_ready = plain_go;

  assign beat_push = (burst_count != 2'd0) & w_room & (head_zero | wd_valid);
  assign head_done = beat_push & (head_left == 2'd0);
  assign wd_ready = (burst_count != 2'd0) & w_room & ~head_zero;
  assign beat_strobe = wd_strobe & {32{~wd_poison & ~head_zero}};

  assign aw_push = atom_go | plain_go;
  assign aw_in = atom_go ? {2'b10, atom_w_index, atom_w_line, 2'b00}
                         : {3'b010, wt_alloc[2:0], wr_first_line, wr_len};
  assign w_push = atom_go | beat_push;
  assign w_in = atom_go ? {atom_w_data, atom_w_strobe, 1'b1}
                        : {wd_data, beat_strobe, head_left == 2'd0};

  always @(posedge clk) begin
    if (rst) begin
      burst_count <= 2'd0;
      prefer_atom_write <= 1'b0;
    end else begin
      burst_count <= burst_count + {1'b0, plain_go} - {1'b0, head_done};
      if (plain_go) begin
        prefer_atom_write <= 1'b1;
      end else if (atom_go) begin
        prefer_atom_write <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (head_done) begin
      if (burst_count == 2'd2) begin
        head_left <= second_len;
        head_zero <= second_zero;
      end else begin
        head_left <= wr_len;
        head_zero <= 1'b0;
      end
    end else begin
      if (beat_push) begin
        head_left <= head_left - 2'd1;
      end
      if (plain_go & (burst_count == 2'd0)) begin
        head_left <= wr_len;
        head_zero <= 1'b0;
      end
      if (plain_go & (burst_count == 2'd1)) begin
        second_len <= wr_len;
        second_zero <= 1'b0;
      end
    end
    if (peer_rst) begin
      head_zero <= 1'b1;
      second_zero <= 1'b1;
    end
  end

  // WRITE TRACKER
  // Fragments retire in issue order, so the acknowledgement of a message
  // gathers the worst response of its fragments in one register per peer.
  reg  [7:0]   wt_pending;             // AW sent, B not yet seen
  reg  [7:0]   wt_done;
  reg  [7:0]   wt_dropped;
  reg  [38:0]  wt_first_line [0:7];
  reg  [38:0]  wt_last_line [0:7];
  reg          wt_crosses [0:7];
  reg  [3:0]   wt_peer [0:7];
  reg  [5:0]   wt_record [0:7];
  reg  [1:0]   wt_epoch [0:7];
  reg  [6:0]   wt_slot [0:7];
  reg          wt_first [0:7];
  reg          wt_last [0:7];
  reg  [1:0]   wt_resp [0:7];
  reg  [1:0]   peer_resp [0:15];
  wire [7:0]   h_match;
  wire [7:0]   c_match;

  generate
    for (g = 0; g < 8; g = g + 1) begin : g_probe
      tl_line_match u_probe_h (
        .line       (probe_h_line),
        .first_line (wt_first_line[g]),
        .last_line  (wt_last_line[g]),
        .crosses    (wt_crosses[g]),
        .match      (h_match[g])
      );

      tl_line_match u_probe_c (
        .line       (probe_c_line),
        .first_line (wt_first_line[g]),
        .last_line  (wt_last_line[g]),
        .crosses    (wt_crosses[g]),
        .match      (c_match[g])
      );
    end
  endgenerate

  assign probe_h_hit = |(wt_pending & h_match);
  assign probe_c_hit = |(wt_pending & c_match);

  // An error B waits while the R head carries an error for a plain read, so
  // the error count steps by at most one in a cycle and its Gray code stays
  // valid.
  assign b_stall = b_resp[1] & r_valid & r_resp[1] & ~r_atomic;
  assign b_pop = b_valid & ~b_stall;
  assign atom_b_valid = b_pop & b_atomic;
  assign atom_b_index = b_id[3:0];
  assign atom_b_resp = b_resp;

  wire [2:0] retire_index;
  wire       retire_ready;
  wire       retire_go;
  wire [1:0] ack_resp;

  assign retire_index = wt_retire[2:0];
  assign retire_ready = (wt_retire != wt_alloc) & wt_done[retire_index];
  assign want_ack = retire_ready & ~wt_dropped[retire_index] & wt_last[retire_index];
  assign retire_go = retire_ready & (wt_dropped[retire_index] | ~wt_last[retire_index] | grant_ack);
  assign ack_resp = (wt_first[retire_index] | (wt_resp[retire_index] > peer_resp[wt_peer[retire_index]]))
                  ? wt_resp[retire_index] : peer_resp[wt_peer[retire_index]];
  assign ack_entry = {wt_peer[retire_index], wt_record[retire_index], 3'd5, wt_epoch[retire_index],
                      wt_slot[retire_index], 4'd0, ack_resp, 46'd0};

  always @(posedge clk) begin
    if (rst) begin
      wt_alloc <= 4'd0;
      wt_retire <= 4'd0;
      wt_pending <= 8'd0;
      wt_done <= 8'd0;
      wt_dropped <= 8'd0;
    end else begin
      if (plain_go) begin
        wt_alloc <= wt_alloc + 4'd1;
        wt_pending[wt_alloc[2:0]] <= 1'b1;
        wt_done[wt_alloc[2:0]] <= 1'b0;
        wt_dropped[wt_alloc[2:0]] <= 1'b0;
      end
      if (b_pop & ~b_atomic) begin
        wt_pending[b_slot] <= 1'b0;
        wt_done[b_slot] <= 1'b1;
      end
      if (retire_go) begin
        wt_retire <= wt_retire + 4'd1;
      end
      if (peer_rst) begin
        wt_dropped <= 8'hff;
      end
    end
  end

  always @(posedge clk) begin
    if (plain_go) begin
      wt_first_line[wt_alloc[2:0]] <= wr_first_line;
      wt_last_line[wt_alloc[2:0]] <= wr_last_line;
      wt_crosses[wt_alloc[2:0]] <= wr_crosses;
      wt_peer[wt_alloc[2:0]] <= wr_peer;
      wt_record[wt_alloc[2:0]] <= wr_record;
      wt_epoch[wt_alloc[2:0]] <= wr_epoch;
      wt_slot[wt_alloc[2:0]] <= wr_slot;
      wt_first[wt_alloc[2:0]] <= wr_first;
      wt_last[wt_alloc[2:0]] <= wr_last;
      wt_resp[wt_alloc[2:0]] <= wr_poison ? 2'b10 : 2'b00;
    end
    if ((b_pop & ~b_atomic) & (b_resp > wt_resp[b_slot])) begin
      wt_resp[b_slot] <= b_resp;
    end
    if (retire_go & ~wt_last[retire_index]) begin
      peer_resp[wt_peer[retire_index]] <= ack_resp;
    end
  end

  // MEMORY ERROR COUNT
  wire [2:0] err_events;

  assign err_events = {2'd0, r_pop & r_resp[1]} + {2'd0, b_pop & b_resp[1]};

  tl_err_count u_err_mem (
    .clk        (clk),
    .rst        (rst),
    .events     (err_events),
    .count_gray (err_mem_gray)
  );

endmodule
