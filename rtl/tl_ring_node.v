// Register ring node with credit limits, status and error counts.
module tl_ring_node (
  input  wire           clk,
  input  wire           rst,               // ring reset, asserted asynchronously, synchronous use
  input  wire           lnk_in_reset,      // link reset as seen on this clock
  input  wire           fab_in_reset,      // fabric reset as seen on this clock

  // RING
  input  wire           ring_in_valid,
  input  wire [63:0]    ring_in_data,
  output wire           ring_out_valid,
  output wire [63:0]    ring_out_data,
  input  wire [5:0]     ring_node_id,

  // CREDIT LIMITS TO THE LINK DOMAIN
  output wire           cfg_req,
  output wire [383:0]   cfg_limits,        // peer p class c at [8*(3*p+c) +: 8], stable while cfg_req is high
  input  wire           cfg_ack,           // link domain signals, not yet synchronized
  input  wire           cfg_need,
  input  wire           limits_valid,
  input  wire [1:0]     epoch,

  // ERROR COUNTS, GRAY CODED, NOT YET SYNCHRONIZED
  input  wire [15:0]    err_tgt_gray,
  input  wire [15:0]    err_rsp_gray,
  input  wire [15:0]    err_stale_gray,
  input  wire [15:0]    err_proto_gray,
  input  wire [15:0]    err_mem_gray
);

  localparam ID_VALUE    = 32'h5354_0001;
  localparam LIMIT_RESET = 24'h04_04_04;

  // INPUT STAGE
  // The valid pipe has no reset, because the synchronized reset ends two
  // edges after the pin and a frame may arrive in the first cycle after the
  // pin. The output is gated by rst instead.
  reg        in_valid;
  reg [63:0] in_data;

  always @(posedge clk) begin
    in_valid <= ring_in_valid;
    in_data <= ring_in_data;
  end

  // DECODE
  wire        frame_write;
  wire [15:0] frame_addr;
  wire        served;
  wire        write_served;
  wire        addr_id;
  wire        addr_control;
  wire        addr_status;
  wire        addr_limit;
  wire        addr_err;
  wire [3:0]  limit_peer;
  wire [2:0]  err_index;
  wire        addr_known;

  assign frame_write = in_data[63];
  assign frame_addr = in_data[47:32];
  assign served = in_valid & ~in_data[62] & (in_data[61:56] == ring_node_id);
  assign write_served = served & frame_write;

  assign addr_id = frame_addr == 16'h0000;
  assign addr_control = frame_addr == 16'h0004;
  assign addr_status = frame_addr == 16'h0008;
  assign addr_limit = (frame_addr[15:6] == 10'b0000_0001_00) & (frame_addr[1:0] == 2'b00);
  assign limit_peer = frame_addr[5:2];
  assign err_index = frame_addr[4:2];
  assign addr_err = (frame_addr[15:5] == 11'b0000_0010_000) & (frame_addr[1:0] == 2'b00) & (err_index <= 3'd4);
  assign addr_known = addr_id | addr_control | addr_status | addr_limit | addr_err;

  wire err_clear;
  wire limit_write;

  assign err_clear = write_served & addr_control & in_data[0];
  assign limit_write = write_served & addr_limit;

  // CREDIT LIMIT REGISTERS
  reg [383:0] limit_regs;                  // same layout as cfg_limits, 24 bits a peer
  integer     peer;

  always @(posedge clk) begin
    if (rst) begin
      for (peer = 0; peer < 16; peer = peer + 1) begin
        limit_regs[24*peer +: 24] <= LIMIT_RESET;
      end
    end else begin
      for (peer = 0; peer < 16; peer = peer + 1) begin
        if (limit_write & (limit_peer == peer[3:0])) begin
          limit_regs[24*peer +: 24] <= in_data[23:0];
        end
      end
    end
  end

  // LINK DOMAIN SIGNALS
  wire [2:0] link_flags;
  wire       ack_seen;
  wire       need_seen;
  wire       valid_seen;
  wire [1:0] epoch_sync;
  reg  [1:0] epoch_last;
  reg  [1:0] epoch_stable;

  tl_sync #(
    .WIDTH  (3),
    .STAGES (2)
  ) u_link_flag_sync (
    .clk (clk),
    .rst (rst),
    .d   ({cfg_ack, cfg_need, limits_valid}),
    .q   (link_flags)
  );

  assign ack_seen = link_flags[2];
  assign need_seen = link_flags[1];
  assign valid_seen = link_flags[0];

  tl_sync #(
    .WIDTH  (2),
    .STAGES (2)
  ) u_epoch_sync (
    .clk (clk),
    .rst (rst),
    .d   (epoch),
    .q   (epoch_sync)
  );

  // Both epoch bits can change together. The value is taken after two equal
  // samples to avoid showing a mixed one.
  always @(posedge clk) begin
    if (rst) begin
      epoch_last <= 2'b00;
      epoch_stable <= 2'b00;
    end else begin
      epoch_last <= epoch_sync;
      if (epoch_sync == epoch_last) begin
        epoch_stable <= epoch_sync;
      end
    end
  end

  // LIMIT HANDSHAKE
  // A shadow copy holds cfg_limits still for the whole handshake, so ring
  // writes can land in limit_regs at any time and go out with the next one.
  // A handshake refreshes only the peers written since the last one, or all
  // of them when the link domain asks. The shadow has no reset, so the limits
  // in force survive a ring reset alone and no later write carries reset
  // values for peers that software has not written again.
  reg         req;
  reg  [15:0] dirty;                       // peers written since the last handshake started
  reg         need_last;
  reg [383:0] shadow;
  wire        asked;
  wire        idle;
  wire        start;

  assign asked = need_seen & ~need_last;
  assign idle = ~req & ~ack_seen;
  assign start = idle & (|dirty);

  always @(posedge clk) begin
    if (rst) begin
      req <= 1'b0;
      dirty <= 16'h0000;
      need_last <= 1'b0;
    end else begin
      if (start) begin
        req <= 1'b1;
      end else if (ack_seen) begin
        req <= 1'b0;
      end
      for (peer = 0; peer < 16; peer = peer + 1) begin
        dirty[peer] <= (limit_write & (limit_peer == peer[3:0])) | asked | (dirty[peer] & ~start);
      end
      need_last <= need_seen;
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      for (peer = 0; peer < 16; peer = peer + 1) begin
        if (start & dirty[peer]) begin
          shadow[24*peer +: 24] <= limit_regs[24*peer +: 24];
        end
      end
    end
  end

  assign cfg_req = req;
  assign cfg_limits = shadow;

  // ERROR COUNTS
  // The count synchronizers have no reset. They carry the live counts while
  // the ring is in reset, and the baseline is taken then.
  wire [79:0] err_gray;
  wire [79:0] err_sync;
  reg  [79:0] err_binary;
  reg  [79:0] err_base;
  wire [4:0]  err_domain_reset;
  wire [79:0] err_value;
  integer     count;
  integer     bit_index;

  assign err_gray = {err_mem_gray, err_proto_gray, err_stale_gray, err_rsp_gray, err_tgt_gray};
  assign err_domain_reset = {fab_in_reset, lnk_in_reset, lnk_in_reset, lnk_in_reset, fab_in_reset};

  tl_sync #(
    .WIDTH  (80),
    .STAGES (2)
  ) u_err_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (err_gray),
    .q   (err_sync)
  );

  always @(*) begin
    for (count = 0; count < 5; count = count + 1) begin
      err_binary[16*count + 15] = err_sync[16*count + 15];
      for (bit_index = 14; bit_index >= 0; bit_index = bit_index - 1) begin
        err_binary[16*count + bit_index] = err_binary[16*count + bit_index + 1] ^ err_sync[16*count + bit_index];
      end
    end
  end

  // A count restarts from zero with the reset of its own domain. Its baseline
  // is held at zero while that reset is seen here.
  always @(posedge clk) begin
    for (count = 0; count < 5; count = count + 1) begin
      if (err_domain_reset[count]) begin
        err_base[16*count +: 16] <= 16'h0000;
      end else if (rst | err_clear) begin
        err_base[16*count +: 16] <= err_binary[16*count +: 16];
      end
    end
  end

  genvar counter;
  generate
    for (counter = 0; counter < 5; counter = counter + 1) begin : gen_err
      assign err_value[16*counter +: 16] = err_domain_reset[counter] ? 16'h0000 : err_binary[16*counter +: 16] - err_base[16*counter +: 16];
    end
  endgenerate

  // READ DATA
  wire [31:0] status;
  reg  [31:0] read_value;

  assign status = {26'd0, epoch_stable, 1'b0, valid_seen & ~req & ~(|dirty), ~fab_in_reset, ~lnk_in_reset};

  always @(*) begin
    read_value = 32'h0000_0000;
    if (addr_id) begin
      read_value = ID_VALUE;
    end
    if (addr_status) begin
      read_value = status;
    end
    if (addr_limit) begin
      read_value = {8'h00, limit_regs[24*limit_peer +: 24]};
    end
    if (addr_err) begin
      read_value = {16'h0000, err_value[16*err_index +: 16]};
    end
  end

  // OUTPUT STAGE
  reg        out_valid;
  reg [63:0] out_data;

  always @(posedge clk) begin
    out_valid <= in_valid;
  end

  always @(posedge clk) begin
    if (!served) begin
      out_data <= in_data;
    end else if (frame_write) begin
      out_data <= {in_data[63], 1'b1, in_data[61:32], addr_known ? in_data[31:0] : 32'h0000_0000};
    end else begin
      out_data <= {in_data[63], 1'b1, in_data[61:32], read_value};
    end
  end

  assign ring_out_valid = out_valid & ~rst;
  assign ring_out_data = out_data;

endmodule
