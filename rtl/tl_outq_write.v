// Writer of the outbound queue regions and header FIFOs.
module tl_outq_write (
  input  wire           clk,
  input  wire           rst,
  input  wire           peer_rst,

  // TARGET ENTRIES, TC0 WRITE DATA AND TC2 OPERANDS
  input  wire           wr_valid,
  output wire           wr_ready,
  input  wire           wr_tc2,
  input  wire [319:0]   wr_entry,
  input  wire           wr_hdr_push,       // the message is complete with this entry
  input  wire [73:0]    wr_hdr,

  // READ REQUEST HEADERS
  input  wire           rh_valid,
  output wire           rh_ready,
  input  wire [73:0]    rh_data,

  // RESPONSES FROM THE INITIATOR SIDE
  input  wire           rsp_valid,
  output wire           rsp_ready,
  input  wire [73:0]    rsp_entry,
  input  wire [511:0]   rsp_data,

  // REGION READ POINTERS, SYNCHRONIZED
  input  wire [5:0]     rptr_gray0,
  input  wire [4:0]     rptr_gray1,
  input  wire [4:0]     rptr_gray2,

  // OUTBOUND QUEUE
  output wire           oq_wen,
  output wire [5:0]     oq_waddr,
  output wire [319:0]   oq_wdata,
  output wire [2:0]     hdr_valid,
  output wire [221:0]   hdr_data,
  input  wire [2:0]     hdr_ready
);

  wire halt;

  assign halt = rst | peer_rst;

  // FREE SPACE
  reg  [5:0] rptr0;
  reg  [4:0] rptr1;
  reg  [4:0] rptr2;
  reg  [5:0] wptr0;
  reg  [4:0] wptr1;
  reg  [4:0] wptr2;
  reg  [5:0] rbin0;
  reg  [4:0] rbin1;
  reg  [4:0] rbin2;
  wire       full0;
  wire       full1;
  wire       full2;
  integer    b;

  always @(*) begin
    rbin0[5] = rptr_gray0[5];
    for (b = 4; b >= 0; b = b - 1) begin
      rbin0[b] = rbin0[b + 1] ^ rptr_gray0[b];
    end
    rbin1[4] = rptr_gray1[4];
    rbin2[4] = rptr_gray2[4];
    for (b = 3; b >= 0; b = b - 1) begin
      rbin1[b] = rbin1[b + 1] ^ rptr_gray1[b];
      rbin2[b] = rbin2[b + 1] ^ rptr_gray2[b];
    end
  end

  always @(posedge clk) begin
    if (halt) begin
      rptr0 <= 6'd0;
      rptr1 <= 5'd0;
      rptr2 <= 5'd0;
    end else begin
      rptr0 <= rbin0;
      rptr1 <= rbin1;
      rptr2 <= rbin2;
    end
  end

  assign full0 = (wptr0[4:0] == rptr0[4:0]) & (wptr0[5] != rptr0[5]);
  assign full1 = (wptr1[3:0] == rptr1[3:0]) & (wptr1[4] != rptr1[4]);
  assign full2 = (wptr2[3:0] == rptr2[3:0]) & (wptr2[4] != rptr2[4]);

  // HEADER STAGES
  // A header waits one cycle in its pending register after its last entry
  // is granted, so it reaches the FIFO only after the SRAM write.
  reg  [2:0]  pend_valid;
  reg  [73:0] pend0;
  reg  [24:0] pend1;                       // response bits 73:52 and 48:46, the others are zero
  reg  [73:0] pend2;
  reg  [2:0]  out_valid;
  reg  [73:0] out0;
  reg  [24:0] out1;
  reg  [73:0] out2;
  reg         read_first;                  // TC0 round robin, read headers next
  wire [2:0]  out_room;
  wire [2:0]  pend_take;
  wire [2:0]  pend_room;
  wire        read_take;

  assign out_room = ~out_valid | hdr_ready;
  assign pend_take[0] = out_room[0] & pend_valid[0] & (~rh_valid | ~read_first);
  assign read_take = out_room[0] & rh_valid & ~halt & (~pend_valid[0] | read_first);
  assign pend_take[1] = out_room[1] & pend_valid[1];
  assign pend_take[2] = out_room[2] & pend_valid[2];
  assign pend_room = ~pend_valid | pend_take;

  // REQUESTS
  reg         rsp_beat;                    // beat 1 of a two-beat response is next
  reg         rsp_first;                   // SRAM round robin, response next
  wire [2:0]  rsp_type;
  wire        rsp_two;
  wire        rsp_none;
  wire        rsp_final;
  wire        wr_req;
  wire        wr_skip;
  wire        wr_push;
  wire        rsp_req;
  wire        ack_take;
  wire        wr_gnt;
  wire        rsp_gnt;

  // Strobe entries from the target carry the strobed bit in their header.
  // They are taken and dropped, because each data entry holds its own strobes.
  assign wr_skip = wr_valid & ~halt & ~wr_tc2 & wr_hdr[47] & (~wr_hdr_push | pend_room[0]);
  assign wr_req = wr_valid & ~halt & ~(~wr_tc2 & wr_hdr[47]) & ~(wr_tc2 ? full2 : full0) & (~wr_hdr_push | (wr_tc2 ? pend_room[2] : pend_room[0]));

  assign rsp_type = rsp_entry[63:61];
  assign rsp_two = (rsp_type == 3'd4) & rsp_entry[48];
  assign rsp_none = rsp_type == 3'd5;
  assign rsp_final = rsp_beat == rsp_two;
  assign rsp_req = rsp_valid & ~halt & ~rsp_none & ~full1 & (~rsp_final | pend_room[1]);
  assign ack_take = rsp_valid & ~halt & rsp_none & pend_room[1];

  assign wr_gnt = wr_req & (~rsp_req | ~rsp_first);
  assign wr_push = (wr_gnt | wr_skip) & wr_hdr_push;
  assign rsp_gnt = rsp_req & (~wr_req | rsp_first);

  always @(posedge clk) begin
    if (halt) begin
      rsp_beat <= 1'b0;
      rsp_first <= 1'b0;
      read_first <= 1'b0;
    end else begin
      if (rsp_gnt) begin
        rsp_beat <= ~rsp_final;
      end
      if (wr_gnt) begin
        rsp_first <= 1'b1;
      end else if (rsp_gnt) begin
        rsp_first <= 1'b0;
      end
      if (pend_take[0]) begin
        read_first <= 1'b1;
      end else if (read_take) begin
        read_first <= 1'b0;
      end
    end
  end

  // SRAM WRITE
  reg         wen_q;
  reg  [5:0]  waddr_q;
  reg  [319:0] wdata_q;

  always @(posedge clk) begin
    if (halt) begin
      wen_q <= 1'b0;
      wptr0 <= 6'd0;
      wptr1 <= 5'd0;
      wptr2 <= 5'd0;
    end else begin
      wen_q <= wr_gnt | rsp_gnt;
      wptr0 <= wptr0 + {5'd0, wr_gnt & ~wr_tc2};
      wptr1 <= wptr1 + {4'd0, rsp_gnt};
      wptr2 <= wptr2 + {4'd0, wr_gnt & wr_tc2};
    end
  end

  always @(posedge clk) begin
    if (wr_gnt) begin
      waddr_q <= wr_tc2 ? {2'b11, wptr2[3:0]} : {1'b0, wptr0[4:0]};
      wdata_q <= wr_entry;
    end else if (rsp_gnt) begin
      waddr_q <= {2'b10, wptr1[3:0]};
      wdata_q <= {64'd0, rsp_beat ? rsp_data[511:256] : rsp_data[255:0]};
    end
  end

  // WRITE STROBES
  reg         partial;                     // a data entry of the write had a strobe clear
  wire        entry_partial;

  assign entry_partial = wr_gnt & ~wr_tc2 & ~&wr_entry[287:256];

  always @(posedge clk) begin
    if (halt | (wr_push & ~wr_tc2)) begin
      partial <= 1'b0;
    end else if (entry_partial) begin
      partial <= 1'b1;
    end
  end

  // HEADER REGISTERS
  always @(posedge clk) begin
    if (halt) begin
      pend_valid <= 3'd0;
      out_valid <= 3'd0;
    end else begin
      pend_valid[0] <= (wr_push & ~wr_tc2) | (pend_valid[0] & ~pend_take[0]);
      pend_valid[1] <= (rsp_gnt & rsp_final) | ack_take | (pend_valid[1] & ~pend_take[1]);
      pend_valid[2] <= (wr_gnt & wr_tc2 & wr_hdr_push) | (pend_valid[2] & ~pend_take[2]);
      out_valid[0] <= pend_take[0] | read_take | (out_valid[0] & ~hdr_ready[0]);
      out_valid[1] <= pend_take[1] | (out_valid[1] & ~hdr_ready[1]);
      out_valid[2] <= pend_take[2] | (out_valid[2] & ~hdr_ready[2]);
    end
  end

  always @(posedge clk) begin
    if (wr_push & ~wr_tc2) begin
      pend0 <= {wr_hdr[73:48], partial | entry_partial, wr_hdr[46:0]};
    end
    if ((rsp_gnt & rsp_final) | ack_take) begin
      pend1 <= {rsp_entry[73:52], rsp_entry[48:46]};
    end
    if (wr_gnt & wr_tc2 & wr_hdr_push) begin
      pend2 <= wr_hdr;
    end
    if (pend_take[0]) begin
      out0 <= pend0;
    end else if (read_take) begin
      out0 <= rh_data;
    end
    if (pend_take[1]) begin
      out1 <= pend1;
    end
    if (pend_take[2]) begin
      out2 <= pend2;
    end
  end

  assign wr_ready = wr_gnt | wr_skip;
  assign rh_ready = read_take;
  assign rsp_ready = (rsp_gnt & rsp_final) | ack_take;
  assign oq_wen = wen_q;
  assign oq_waddr = waddr_q;
  assign oq_wdata = wdata_q;
  assign hdr_valid = out_valid;
  assign hdr_data = {out2, out1[24:3], 3'd0, out1[2:0], 46'd0, out0};

endmodule
