// Atomic unit for remote requests, with an in-flight table and result forwarding.
module tl_atomic #(
  parameter ATOMIC_LANES = 8               // 4 or 8
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         peer_rst,

  // TC2 HEADERS AND OPERANDS
  input  wire         atom_hdr_valid,
  output wire         atom_hdr_ready,
  input  wire [79:0]  atom_hdr_data,       // inbound header FIFO entry
  input  wire         atom_opd_valid,
  output wire         atom_opd_ready,
  input  wire [255:0] atom_opd_data,

  // PLAIN WRITE CHECK
  input  wire         wchk_valid,
  input  wire [38:0]  wchk_first_line,
  input  wire [38:0]  wchk_last_line,
  input  wire         wchk_crosses,
  input  wire         wchk_arrive,         // a write enters its check at this edge
  input  wire         wchk_pass,           // the write leaves its check in this cycle
  output wire         wchk_block,
  output wire [38:0]  probe_h_line,
  output wire [38:0]  probe_c_line,
  input  wire         probe_h_hit,         // outstanding plain writes on these lines
  input  wire         probe_c_hit,

  // MEMORY ACCESS
  output wire         atom_ar_valid,
  input  wire         atom_ar_ready,
  output wire [38:0]  atom_ar_line,
  input  wire         atom_r_valid,        // read data in issue order
  output wire         atom_r_ready,
  input  wire [255:0] atom_r_data,
  input  wire [1:0]   atom_r_resp,
  output wire         atom_w_valid,
  input  wire         atom_w_ready,
  output wire [3:0]   atom_w_index,
  output wire [38:0]  atom_w_line,
  output wire [255:0] atom_w_data,
  output wire [31:0]  atom_w_strobe,
  input  wire         atom_b_valid,
  input  wire [3:0]   atom_b_index,
  input  wire [1:0]   atom_b_resp,

  // RESPONSES
  output wire         atom_rsp_valid,
  input  wire         atom_rsp_ready,
  output wire [73:0]  atom_rsp_entry,
  output wire [255:0] atom_rsp_data
);

  localparam WIDTH = 32 * ATOMIC_LANES;
  localparam GROUPS = 8 / ATOMIC_LANES;
  localparam PAIRS = ATOMIC_LANES / 2;
  localparam SELECT_BITS = 9 * ATOMIC_LANES;

  // Lane operation select, one-hot
  localparam KEEP = 9'h001;
  localparam ADD = 9'h002;
  localparam CLR = 9'h004;
  localparam EOR = 9'h008;
  localparam SET = 9'h010;
  localparam MAX = 9'h020;
  localparam MIN = 9'h040;
  localparam SWAP = 9'h080;
  localparam CMP = 9'h100;

  integer k;
  genvar  g;

  // Request fields as carried through the front stages:
  // last issue, lane group, record, peer, poison, epoch, tag, op, wide,
  // lane mask, line. An issue covers one lane group, so at four
  // lanes an atomic with lanes enabled in both halves is issued twice.
  wire [7:0]  header_mask;
  wire [7:0]  enabled_mask;
  wire [71:0] header_info;

  // FRONT STAGES
  reg         h_valid;
  reg  [71:0] h_info;
  reg         h_after;                     // arrived while the checked write waited
  reg         c_valid;
  reg  [73:0] c_info;
  reg         c_after;
  reg         c_block;                     // an older plain write holds the line
  reg         i_valid;
  reg  [73:0] i_info;
  reg         i_hit;
  reg  [3:0]  i_pred;                      // youngest entry on the same line and group

  // IN-FLIGHT TABLE
  reg  [38:0]               entry_line [0:15];
  reg                       entry_group [0:15];
  reg                       entry_last [0:15];
  reg  [3:0]                entry_op [0:15];
  reg                       entry_wide [0:15];
  reg  [ATOMIC_LANES-1:0]   entry_mask [0:15];
  reg                       entry_hit [0:15];
  reg  [3:0]                entry_pred [0:15];
  reg  [3:0]                entry_peer [0:15];
  reg  [5:0]                entry_record [0:15];
  reg  [1:0]                entry_epoch [0:15];
  reg  [6:0]                entry_tag [0:15];
  reg  [1:0]                entry_resp [0:15];    // an error from issue for poison or an unknown code
  reg  [WIDTH-1:0]          entry_old [0:15];     // enabled lanes, for the response
  reg  [WIDTH-1:0]          entry_new [0:15];     // result, for a follower
  reg  [15:0]               in_flight;            // from read issue to write response
  reg  [15:0]               tail;                 // youngest entry of its line and group
  reg  [15:0]               write_wait;
  reg  [15:0]               pred_wait;            // own write must follow the predecessor's response
  reg  [15:0]               value_bad;            // result unknown after a read error
  reg  [4:0]                alloc_ptr;
  reg  [4:0]                exec_ptr;
  reg  [4:0]                reclaim_ptr;
  reg                       draining;

  // EXECUTE AND WRITE STAGES
  reg                       cmp_hold_valid;
  reg  [255:0]              cmp_hold;
  reg                       x1_valid;
  reg  [3:0]                x1_index;
  reg                       x1_chained;
  reg                       x1_pre_bad;
  reg  [1:0]                x1_read_resp;
  reg  [WIDTH-1:0]          x1_pre;
  reg  [WIDTH-1:0]          x1_operand;
  reg  [WIDTH-1:0]          x1_swap;
  reg  [SELECT_BITS-1:0]    x1_select;
  reg                       x1_wide;
  reg                       x1_subtract;
  reg                       x1_signed;
  reg                       x1_group;
  reg  [ATOMIC_LANES-1:0]   x1_lanes;
  reg  [WIDTH-1:0]          result;               // last result, also the write data
  reg                       last_bad;
  reg                       wq_valid;
  reg                       wq_fresh;             // result not yet in the table
  reg  [3:0]                wq_index;
  reg                       wq_group;
  reg  [ATOMIC_LANES-1:0]   wq_lanes;

  // HEADER DECODE
  // A 64-bit lane is enabled only when both of its mask bits are set.
  assign header_mask = atom_hdr_data[46:39];

  generate
    for (g = 0; g < 4; g = g + 1) begin : g_mask
      assign enabled_mask[2*g] = header_mask[2*g] & (header_mask[2*g+1] | ~atom_hdr_data[47]);
      assign enabled_mask[2*g+1] = header_mask[2*g+1] & (header_mask[2*g] | ~atom_hdr_data[47]);
    end
  endgenerate

  assign header_info = {atom_hdr_data[79:70], atom_hdr_data[67], atom_hdr_data[60:47], enabled_mask, atom_hdr_data[38:0]};

  // FRONT STAGE FLOW
  wire table_full;
  wire i_issue;
  wire i_free;
  wire c_advance;
  wire c_free;
  wire h_advance;
  wire h_leave;
  wire h_load;

  // LANE GROUPS
  // A group with no enabled lane is not issued, except the lower group of
  // an atomic with no enabled lane at all, which still needs its response.
  wire h_group;
  wire h_last;

  generate
    if (GROUPS == 1) begin : g_one_group
      assign h_group = 1'b0;
      assign h_last = 1'b1;
    end else begin : g_two_groups
      reg  h_second;                       // the upper group is still to go
      wire need_low;
      wire need_high;

      always @(posedge clk) begin
        if (rst | peer_rst) begin
          h_second <= 1'b0;
        end else if (h_advance) begin
          h_second <= ~h_last;
        end
      end

      assign need_low = |h_info[42:39];
      assign need_high = |h_info[46:43];
      assign h_group = h_second | (need_high & ~need_low);
      assign h_last = h_second | ~(need_low & need_high);
    end
  endgenerate

  assign table_full = (alloc_ptr[4] != reclaim_ptr[4]) & (alloc_ptr[3:0] == reclaim_ptr[3:0]);
  assign atom_ar_valid = i_valid & ~i_hit & ~table_full & ~peer_rst;
  assign i_issue = i_valid & ~table_full & ~peer_rst & (i_hit | atom_ar_ready);
  assign i_free = ~i_valid | i_issue;
  assign c_advance = c_valid & ~c_block & i_free;
  assign c_free = ~c_valid | c_advance;
  assign h_advance = h_valid & c_free;
  assign h_leave = h_advance & h_last;
  assign atom_hdr_ready = (~h_valid | h_leave) & ~peer_rst & ~draining;
  assign h_load = atom_hdr_valid & atom_hdr_ready;

  assign atom_ar_line = i_info[38:0];

  // WRITE RANGE CHECKS
  // Plain writes are checked by whole line, whatever the lane group.
  wire        h_in_write;
  wire        c_in_write;
  wire        i_in_write;
  wire [15:0] entry_in_write;
  wire        h_in_passing;

  tl_line_match u_write_h (
    .line       (h_info[38:0]),
    .first_line (wchk_first_line),
    .last_line  (wchk_last_line),
    .crosses    (wchk_crosses),
    .match      (h_in_write)
  );

  tl_line_match u_write_c (
    .line       (c_info[38:0]),
    .first_line (wchk_first_line),
    .last_line  (wchk_last_line),
    .crosses    (wchk_crosses),
    .match      (c_in_write)
  );

  tl_line_match u_write_i (
    .line       (i_info[38:0]),
    .first_line (wchk_first_line),
    .last_line  (wchk_last_line),
    .crosses    (wchk_crosses),
    .match      (i_in_write)
  );

  generate
    for (g = 0; g < 16; g = g + 1) begin : g_entry_check
      tl_line_match u_write_entry (
        .line       (entry_line[g]),
        .first_line (wchk_first_line),
        .last_line  (wchk_last_line),
        .crosses    (wchk_crosses),
        .match      (entry_in_write[g])
      );
    end
  endgenerate

  assign h_in_passing = wchk_pass & h_in_write;
  assign probe_h_line = h_info[38:0];
  assign probe_c_line = c_info[38:0];

  // The block is registered, so it always describes the stages one cycle
  // earlier. Every atomic that can be in C, I or the table now was in H, C,
  // I or the table then, and one that entered H since sees the passing write
  // through h_in_passing. An atomic that arrived while the write waited is
  // younger, so the write ignores it and it waits for the write instead.
  reg  write_block;
  wire write_next;

  assign write_next = wchk_arrive | (wchk_valid & ~wchk_pass);

  always @(posedge clk) begin
    if (rst) begin
      write_block <= 1'b1;
    end else begin
      write_block <= wchk_valid & ((h_valid & ~h_after & h_in_write)
                                 | (c_valid & ~c_after & c_in_write)
                                 | (i_valid & i_in_write)
                                 | (|(in_flight & entry_in_write)));
    end
  end

  always @(posedge clk) begin
    if (rst | peer_rst) begin
      h_after <= 1'b0;
      c_after <= 1'b0;
    end else begin
      if (h_load) begin
        h_after <= write_next;
      end else if (wchk_pass) begin
        h_after <= 1'b0;
      end
      if (h_advance) begin
        c_after <= h_after & ~wchk_pass;
      end else if (wchk_pass) begin
        c_after <= 1'b0;
      end
    end
  end

  assign wchk_block = write_block;

  // LINE COMPARE
  wire [15:0] table_match;
  wire        i_match;
  reg  [3:0]  table_pred;

  generate
    for (g = 0; g < 16; g = g + 1) begin : g_compare
      assign table_match[g] = in_flight[g] & tail[g]
                            & (entry_line[g] == c_info[38:0]) & (entry_group[g] == c_info[72]);
    end
  endgenerate

  assign i_match = i_valid & (i_info[38:0] == c_info[38:0]) & (i_info[72] == c_info[72]);

  always @(*) begin
    table_pred = 4'd0;
    for (k = 0; k < 16; k = k + 1) begin
      if (table_match[k]) begin
        table_pred = table_pred | k[3:0];
      end
    end
  end

  // FRONT STAGE REGISTERS
  always @(posedge clk) begin
    if (rst | peer_rst) begin
      h_valid <= 1'b0;
      c_valid <= 1'b0;
      i_valid <= 1'b0;
    end else begin
      h_valid <= h_load | (h_valid & ~h_leave);
      c_valid <= h_advance | (c_valid & ~c_advance);
      i_valid <= c_advance | (i_valid & ~i_issue);
    end
  end

  always @(posedge clk) begin
    if (h_load) begin
      h_info <= header_info;
    end
    if (h_advance) begin
      c_info <= {h_last, h_group, h_info};
    end
    if (c_advance) begin
      i_info <= c_info;
      i_hit <= i_match | (|table_match);
      i_pred <= i_match ? alloc_ptr[3:0] : table_pred;
    end
  end

  always @(posedge clk) begin
    if (h_advance) begin
      c_block <= probe_h_hit | h_in_passing | (h_after & wchk_valid & h_in_write);
    end else begin
      c_block <= probe_c_hit | (c_after & wchk_valid & c_in_write);
    end
  end

  // EXECUTE SELECTION
  // Entries execute in allocation order. A miss takes the head of the read
  // data, which returns in issue order, and a hit takes its predecessor's
  // result, from the result register when the predecessor executed just
  // before it. During a drain each entry is skipped, and a miss only once
  // its read data has been taken and thrown away.
  wire [3:0]              exec_index;
  wire                    x0_pending;
  wire                    x0_hit;
  wire [3:0]              x0_pred;
  wire                    x0_group;
  wire                    x0_last;
  wire                    x0_data_ready;
  wire [3:0]              x0_op;
  wire                    x0_compare;
  wire                    x0_operand_ready;
  wire                    x0_go;
  wire                    x0_skip;
  wire                    cmp_hold_load;
  wire                    x1_fire;
  wire                    x1_free;
  wire                    wq_accept;
  wire                    wq_free;
  reg  [8:0]              x0_kind;
  wire [1:0]              x0_resp;
  wire                    x0_fault;
  wire                    x0_from_result;
  wire [ATOMIC_LANES-1:0] x0_lanes;
  wire [SELECT_BITS-1:0]  x0_select;
  wire [WIDTH-1:0]        x0_read;
  wire [WIDTH-1:0]        x0_operand;
  wire [WIDTH-1:0]        x0_compare_value;

  assign exec_index = exec_ptr[3:0];
  assign x0_pending = exec_ptr != alloc_ptr;
  assign x0_hit = entry_hit[exec_index];
  assign x0_pred = entry_pred[exec_index];
  assign x0_group = entry_group[exec_index];
  assign x0_last = entry_last[exec_index];
  assign x0_data_ready = x0_hit | atom_r_valid;
  assign x0_op = entry_op[exec_index];
  assign x0_compare = x0_op == 4'd9;
  assign x0_operand_ready = atom_opd_valid & (cmp_hold_valid | ~x0_compare);
  assign x0_go = x0_pending & ~draining & x0_data_ready & x0_operand_ready & x1_free & ~peer_rst;
  assign x0_skip = x0_pending & draining & x0_data_ready;
  assign cmp_hold_load = x0_pending & ~draining & x0_compare & ~cmp_hold_valid & atom_opd_valid & ~peer_rst;
  assign atom_opd_ready = (x0_go & x0_last) | cmp_hold_load;
  assign atom_r_ready = (x0_go | x0_skip) & ~x0_hit;

  always @(*) begin
    case (x0_op)
      4'd0: x0_kind = ADD;
      4'd1: x0_kind = CLR;
      4'd2: x0_kind = EOR;
      4'd3: x0_kind = SET;
      4'd4: x0_kind = MAX;
      4'd5: x0_kind = MIN;
      4'd6: x0_kind = MAX;
      4'd7: x0_kind = MIN;
      4'd8: x0_kind = SWAP;
      4'd9: x0_kind = CMP;
      default: x0_kind = KEEP;
    endcase
  end

  assign x0_resp = entry_resp[exec_index];
  assign x0_fault = x0_resp[1];

  // A result from the previous cycle is still on its way into the table.
  assign x0_from_result = wq_fresh & (x0_pred == wq_index);
  assign x0_lanes = entry_mask[exec_index] & {ATOMIC_LANES{~x0_fault}};

  generate
    for (g = 0; g < ATOMIC_LANES; g = g + 1) begin : g_select
      assign x0_select[9*g +: 9] = x0_lanes[g] ? x0_kind : KEEP;
    end
  endgenerate

  generate
    if (GROUPS == 1) begin : g_whole_line
      assign x0_read = atom_r_data;
      assign x0_operand = atom_opd_data;
      assign x0_compare_value = cmp_hold;
    end else begin : g_half_line
      assign x0_read = x0_group ? atom_r_data[255:128] : atom_r_data[127:0];
      assign x0_operand = x0_group ? atom_opd_data[255:128] : atom_opd_data[127:0];
      assign x0_compare_value = x0_group ? cmp_hold[255:128] : cmp_hold[127:0];
    end
  endgenerate

  // EXECUTE STAGE
  wire [WIDTH-1:0]          forward_old;
  wire                      x1_bad;
  wire [WIDTH-1:0]          lane_result;
  wire [WIDTH-1:0]          lane_bits;
  wire [4*ATOMIC_LANES-1:0] lane_strobe;
  wire [31:0]               wq_strobe;

  assign wq_free = ~wq_valid | wq_accept;
  assign x1_fire = x1_valid & wq_free & ~peer_rst;
  assign x1_free = ~x1_valid | x1_fire;

  // The forwarding loop is the result register through this mux and the
  // lane adders back to itself. Everything else that reaches the lanes
  // comes from registers. A lane with an unknown old value still computes,
  // since its strobes are off and its error response carries no data.
  assign forward_old = x1_chained ? result : x1_pre;
  assign x1_bad = x1_chained ? last_bad : x1_pre_bad;

  generate
    for (g = 0; g < PAIRS; g = g + 1) begin : g_pair
      tl_atomic_pair u_pair (
        .old_value      (forward_old[64*g +: 64]),
        .operand        (x1_operand[64*g +: 64]),
        .swap_value     (x1_swap[64*g +: 64]),
        .wide           (x1_wide),
        .subtract       (x1_subtract),
        .signed_compare (x1_signed),
        .select_low     (x1_select[18*g +: 9]),
        .select_high    (x1_select[18*g+9 +: 9]),
        .new_value      (lane_result[64*g +: 64])
      );
    end
  endgenerate

  generate
    for (g = 0; g < ATOMIC_LANES; g = g + 1) begin : g_lane_bits
      assign lane_bits[32*g +: 32] = {32{x1_lanes[g]}};
      assign lane_strobe[4*g +: 4] = {4{wq_lanes[g]}};
    end
  endgenerate

  always @(posedge clk) begin
    if (rst | peer_rst) begin
      cmp_hold_valid <= 1'b0;
      x1_valid <= 1'b0;
    end else begin
      cmp_hold_valid <= cmp_hold_load | (cmp_hold_valid & ~(x0_go & x0_last));
      x1_valid <= x0_go | (x1_valid & ~x1_fire);
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      wq_fresh <= 1'b0;
    end else begin
      wq_fresh <= x1_fire;
    end
  end

  always @(posedge clk) begin
    if (cmp_hold_load) begin
      cmp_hold <= atom_opd_data;
    end
    if (x0_go) begin
      x1_index <= exec_index;
      x1_chained <= x0_hit & (x0_pred == exec_index - 4'd1);
      x1_pre_bad <= x0_hit ? (x0_from_result ? last_bad : value_bad[x0_pred]) : atom_r_resp[1];
      x1_read_resp <= x0_hit ? 2'b00 : atom_r_resp;
      x1_pre <= x0_hit ? (x0_from_result ? result : entry_new[x0_pred]) : x0_read;
      x1_operand <= x0_compare ? x0_compare_value : x0_operand;
      x1_swap <= x0_operand;
      x1_select <= x0_select;
      x1_wide <= entry_wide[exec_index];
      x1_subtract <= (x0_kind == MAX) | (x0_kind == MIN);
      x1_signed <= (x0_op == 4'd4) | (x0_op == 4'd5);
      x1_lanes <= x0_lanes;
      x1_group <= x0_group;
    end
    if (x1_fire) begin
      result <= lane_result;
      last_bad <= x1_bad;
      wq_index <= x1_index;
      wq_group <= x1_group;
      wq_lanes <= x1_lanes & {ATOMIC_LANES{~x1_bad}};
    end
  end

  // WRITE STAGE
  // The write data is the result register, which holds until the next
  // execution, and that waits for the write stage to empty. A hit's write
  // waits for its predecessor's write response, because the memory does not
  // order writes with different IDs.
  generate
    if (GROUPS == 1) begin : g_strobe_whole
      assign wq_strobe = lane_strobe;
    end else begin : g_strobe_half
      assign wq_strobe = wq_group ? {lane_strobe, 16'd0} : {16'd0, lane_strobe};
    end
  endgenerate

  assign atom_w_valid = wq_valid & ~pred_wait[wq_index] & ~peer_rst;
  assign wq_accept = atom_w_valid & atom_w_ready;
  assign atom_w_index = wq_index;
  assign atom_w_line = entry_line[wq_index];
  assign atom_w_data = {GROUPS{result}};
  assign atom_w_strobe = wq_strobe;

  always @(posedge clk) begin
    if (rst | peer_rst) begin
      wq_valid <= 1'b0;
    end else begin
      wq_valid <= x1_fire | (wq_valid & ~wq_accept);
    end
  end

  // RESPONSES
  // An entry is reclaimed in allocation order once its write response has
  // arrived, and the last issue of an atomic sends the response. A write
  // response for the oldest entry is used in the cycle it arrives.
  wire [3:0]       reclaim_index;
  wire             rc_pending;
  wire             rc_b_now;
  wire             rc_done;
  wire             rc_last;
  wire [1:0]       rc_resp_stored;
  wire [1:0]       rc_resp;
  wire             rc_free;
  wire [WIDTH-1:0] rc_old;
  wire [1:0]       rsp_resp;
  wire [255:0]     rsp_lanes;

  assign reclaim_index = reclaim_ptr[3:0];
  assign rc_pending = reclaim_ptr != exec_ptr;
  assign rc_b_now = atom_b_valid & (atom_b_index == reclaim_index);
  assign rc_done = ~in_flight[reclaim_index] | rc_b_now;
  assign rc_last = entry_last[reclaim_index];
  assign rc_resp_stored = entry_resp[reclaim_index];
  assign rc_resp = (rc_b_now & (atom_b_resp > rc_resp_stored)) ? atom_b_resp : rc_resp_stored;
  assign rc_old = entry_old[reclaim_index];
  assign atom_rsp_valid = rc_pending & ~draining & rc_last & rc_done;
  assign rc_free = (atom_rsp_valid & atom_rsp_ready)
                 | (rc_pending & ~draining & ~rc_last & rc_done)
                 | (rc_pending & draining & ~write_wait[reclaim_index]);

  // The lower group of a two-issue atomic is kept here from its own
  // reclaim until the upper group's. A link reset can leave a lower group
  // without its upper one, so the drain clears the held flag.
  generate
    if (GROUPS == 1) begin : g_response_whole
      assign rsp_resp = rc_resp;
      assign rsp_lanes = rc_old;
    end else begin : g_response_halves
      reg  [WIDTH-1:0] held_old;
      reg  [1:0]       held_resp;
      reg              held_valid;
      wire             rc_group;
      wire [1:0]       prior_resp;

      always @(posedge clk) begin
        if (rst | peer_rst) begin
          held_valid <= 1'b0;
        end else if (rc_free) begin
          held_valid <= ~rc_last & ~draining;
        end
      end

      always @(posedge clk) begin
        if (rc_free & ~rc_last) begin
          held_old <= rc_old;
          held_resp <= rc_resp;
        end
      end

      assign rc_group = entry_group[reclaim_index];
      assign prior_resp = held_valid ? held_resp : 2'b00;
      assign rsp_resp = (prior_resp > rc_resp) ? prior_resp : rc_resp;
      assign rsp_lanes[127:0] = rc_group ? (held_old & {WIDTH{held_valid}}) : rc_old;
      assign rsp_lanes[255:128] = rc_old & {WIDTH{rc_group}};
    end
  endgenerate

  assign atom_rsp_entry = {entry_peer[reclaim_index], entry_record[reclaim_index], 3'd6,
                           entry_epoch[reclaim_index], entry_tag[reclaim_index], 4'd0, rsp_resp, 46'd0};
  assign atom_rsp_data = rsp_lanes & {256{~rsp_resp[1]}};

  // TABLE POINTERS
  always @(posedge clk) begin
    if (rst) begin
      alloc_ptr <= 5'd0;
      exec_ptr <= 5'd0;
      reclaim_ptr <= 5'd0;
      draining <= 1'b0;
    end else begin
      if (i_issue) begin
        alloc_ptr <= alloc_ptr + 5'd1;
      end
      if (x0_go | x0_skip) begin
        exec_ptr <= exec_ptr + 5'd1;
      end
      if (rc_free) begin
        reclaim_ptr <= reclaim_ptr + 5'd1;
      end
      draining <= peer_rst | (draining & (reclaim_ptr != alloc_ptr));
    end
  end

  // TABLE STATE
  // On a link reset every entry is dropped. Only an entry with a write on
  // the bus keeps its line, until the write response.
  wire [3:0]              alloc_index;
  wire [1:0]              alloc_resp;
  wire                    alloc_pred_wait;
  wire [15:0]             b_event;
  wire [ATOMIC_LANES-1:0] alloc_mask;

  assign alloc_index = alloc_ptr[3:0];
  assign alloc_resp = (i_info[61] | (i_info[51:48] > 4'd9)) ? 2'b10 : 2'b00;
  assign alloc_pred_wait = i_hit & in_flight[i_pred] & ~(atom_b_valid & (atom_b_index == i_pred));
  assign b_event = {15'd0, atom_b_valid} << atom_b_index;

  generate
    if (GROUPS == 1) begin : g_mask_whole
      assign alloc_mask = i_info[46:39];
    end else begin : g_mask_half
      assign alloc_mask = i_info[72] ? i_info[46:43] : i_info[42:39];
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      in_flight <= 16'd0;
      tail <= 16'd0;
      write_wait <= 16'd0;
      pred_wait <= 16'd0;
    end else begin
      if (wq_accept) begin
        write_wait[wq_index] <= 1'b1;
      end
      if (atom_b_valid) begin
        write_wait[atom_b_index] <= 1'b0;
        in_flight[atom_b_index] <= 1'b0;
        for (k = 0; k < 16; k = k + 1) begin
          if (entry_pred[k] == atom_b_index) begin
            pred_wait[k] <= 1'b0;
          end
        end
      end
      if (i_issue) begin
        if (i_hit) begin
          tail[i_pred] <= 1'b0;
        end
        tail[alloc_index] <= 1'b1;
        in_flight[alloc_index] <= 1'b1;
        pred_wait[alloc_index] <= alloc_pred_wait;
      end
      if (peer_rst) begin
        in_flight <= in_flight & write_wait & ~b_event;
      end
    end
  end

  always @(posedge clk) begin
    if (i_issue) begin
      entry_line[alloc_index] <= i_info[38:0];
      entry_group[alloc_index] <= i_info[72];
      entry_last[alloc_index] <= i_info[73];
      entry_mask[alloc_index] <= alloc_mask;
      entry_wide[alloc_index] <= i_info[47];
      entry_op[alloc_index] <= i_info[51:48];
      entry_tag[alloc_index] <= i_info[58:52];
      entry_epoch[alloc_index] <= i_info[60:59];
      entry_peer[alloc_index] <= i_info[65:62];
      entry_record[alloc_index] <= i_info[71:66];
      entry_hit[alloc_index] <= i_hit;
      entry_pred[alloc_index] <= i_pred;
    end
  end

  // Response codes and values. Different events never meet on one entry
  // in a cycle: execution comes after the issue, and the write response
  // after the execution. The old values are written on every cycle that the
  // entry spends in execute, since its inputs hold while it waits. The
  // result reaches the table a cycle after execution, from the result
  // register, which keeps the lane adders out of the table writes.
  wire [1:0] x1_resp;

  assign x1_resp = (x1_bad & ~x1_read_resp[1]) ? 2'b10 : x1_read_resp;

  always @(posedge clk) begin
    if (i_issue) begin
      entry_resp[alloc_index] <= alloc_resp;
    end
    if (x1_valid) begin
      entry_old[x1_index] <= forward_old & lane_bits;
    end
    if (x1_fire & (x1_resp > entry_resp[x1_index])) begin
      entry_resp[x1_index] <= x1_resp;
    end
    if (wq_fresh) begin
      entry_new[wq_index] <= result;
      value_bad[wq_index] <= last_bad;
    end
    if (atom_b_valid & (atom_b_resp > entry_resp[atom_b_index])) begin
      entry_resp[atom_b_index] <= atom_b_resp;
    end
  end

endmodule
