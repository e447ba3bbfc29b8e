`timescale 1ns/1ps

package tl_bench_pkg;

  // HEADER FIELDS
  localparam bit [2:0] TYPE_EMPTY = 3'd0;
  localparam bit [2:0] TYPE_READ = 3'd1;
  localparam bit [2:0] TYPE_WRITE = 3'd2;
  localparam bit [2:0] TYPE_ATOMIC = 3'd3;
  localparam bit [2:0] TYPE_READ_RSP = 3'd4;
  localparam bit [2:0] TYPE_WRITE_ACK = 3'd5;
  localparam bit [2:0] TYPE_ATOMIC_RSP = 3'd6;

  localparam bit [1:0] RESP_OKAY = 2'd0;
  localparam bit [1:0] RESP_SLVERR = 2'd2;
  localparam bit [1:0] RESP_DECERR = 2'd3;

  localparam int PEERS = 16;
  localparam int TAGS = 128;
  localparam int SLOTS = 64;
  localparam int ATOMIC_ID_BASE = 48;    // reads use ARID below this, atomics at or above

  // RING ADDRESSES
  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_CONTROL = 16'h0004;
  localparam bit [15:0] REG_STATUS = 16'h0008;
  localparam bit [15:0] REG_CREDIT_LIMIT = 16'h0100;
  localparam bit [15:0] REG_ERR_TGT = 16'h0200;
  localparam bit [15:0] REG_ERR_RSP = 16'h0204;
  localparam bit [15:0] REG_ERR_STALE = 16'h0208;
  localparam bit [15:0] REG_ERR_PROTO = 16'h020C;
  localparam bit [15:0] REG_ERR_MEM = 16'h0210;

  // The bench drives the block's inputs this long after a clock edge and samples its outputs this long before one.
  localparam realtime PORT_DELAY = 0.05;

  // Time stamps come from here, so every model shares one time unit and precision.
  function automatic realtime now();
    return $realtime;
  endfunction

  // FAILURES
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // RANDOM NUMBERS
  // The bench keeps its own generator so that a seed gives the same traffic in every simulator.
  longint unsigned rng_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void rng_seed(int unsigned seed);
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (rng_state == 0)
      rng_state = 1;
  endfunction

  function automatic int unsigned rnd(int unsigned range);
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    if (range == 0)
      return 0;
    return int'(rng_state[47:16] % range);
  endfunction

  function automatic int rnd_between(int low, int high);
    return low + int'(rnd(high - low + 1));
  endfunction

  function automatic bit [255:0] rnd_beat();
    bit [255:0] beat;
    for (int i = 0; i < 8; i++)
      beat[32*i +: 32] = rnd(32'hFFFF_FFFF) ^ (rnd(2) << 31);
    return beat;
  endfunction

  function automatic bit [63:0] mix64(bit [63:0] value);
    bit [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic bit [255:0] hash_line(bit [63:0] key);
    bit [255:0] line;
    for (int i = 0; i < 4; i++)
      line[64*i +: 64] = mix64(key * 4 + i);
    return line;
  endfunction

  // HEADERS
  function automatic bit [63:0] request_header(bit [2:0] kind, bit [1:0] epoch, bit [6:0] id, bit [3:0] len,
                                               bit flag, bit [7:0] mask, bit [38:0] line);
    return {kind, epoch, id, len, flag, mask, line};
  endfunction

  function automatic bit [63:0] response_header(bit [2:0] kind, bit [1:0] epoch, bit [6:0] id, bit [3:0] len,
                                                bit [1:0] resp);
    return {kind, epoch, id, len, resp, 46'd0};
  endfunction

  function automatic bit [2:0] hdr_type(bit [63:0] header);
    return header[63:61];
  endfunction

  function automatic bit [1:0] hdr_epoch(bit [63:0] header);
    return header[60:59];
  endfunction

  function automatic bit [6:0] hdr_id(bit [63:0] header);
    return header[58:52];
  endfunction

  function automatic bit [3:0] hdr_len(bit [63:0] header);
    return header[51:48];
  endfunction

  function automatic bit hdr_flag(bit [63:0] header);
    return header[47];
  endfunction

  function automatic bit [7:0] hdr_mask(bit [63:0] header);
    return header[46:39];
  endfunction

  function automatic bit [1:0] hdr_resp(bit [63:0] header);
    return header[47:46];
  endfunction

  function automatic bit [38:0] hdr_line(bit [63:0] header);
    return header[38:0];
  endfunction

  function automatic bit is_request(bit [2:0] kind);
    return kind == TYPE_READ || kind == TYPE_WRITE || kind == TYPE_ATOMIC;
  endfunction

  // Data beats that follow a header. Strobe beats depend on the flits, so they are not counted here.
  function automatic int message_beats(bit [63:0] header);
    int len;
    len = int'(hdr_len(header));
    case (hdr_type(header))
      TYPE_WRITE: return len + 1;
      TYPE_ATOMIC: return (len == 9) ? 2 : 1;
      TYPE_READ_RSP: return len + 1;
      TYPE_ATOMIC_RSP: return 1;
      default: return 0;
    endcase
  endfunction

  // ATOMIC OPERATIONS
  // Operation numbers follow the link header (ADD to UMIN, SWAP, COMPARE).
  function automatic bit [63:0] alu(bit [3:0] op, bit wide, bit [63:0] old, bit [63:0] operand, bit [63:0] swap);
    bit [63:0] result;
    bit less_signed;
    bit less_unsigned;
    if (!wide) begin
      old = {32'd0, old[31:0]};
      operand = {32'd0, operand[31:0]};
      swap = {32'd0, swap[31:0]};
      less_signed = $signed(old[31:0]) < $signed(operand[31:0]);
    end else begin
      less_signed = $signed(old) < $signed(operand);
    end
    less_unsigned = old < operand;
    case (op)
      4'd0: result = old + operand;
      4'd1: result = old & ~operand;
      4'd2: result = old ^ operand;
      4'd3: result = old | operand;
      4'd4: result = less_signed ? operand : old;
      4'd5: result = less_signed ? old : operand;
      4'd6: result = less_unsigned ? operand : old;
      4'd7: result = less_unsigned ? old : operand;
      4'd8: result = operand;
      4'd9: result = (old == operand) ? swap : old;
      default: result = old;
    endcase
    if (!wide)
      result[63:32] = 0;
    return result;
  endfunction

  function automatic bit [255:0] atomic_new(bit [3:0] op, bit wide, bit [7:0] mask, bit [255:0] old,
                                            bit [255:0] operand, bit [255:0] swap);
    bit [255:0] line;
    line = old;
    for (int lane = 0; lane < 8; lane++) begin
      if (wide) begin
        if (lane % 2 == 0 && mask[lane])
          line[64*(lane/2) +: 64] = alu(op, 1, old[64*(lane/2) +: 64], operand[64*(lane/2) +: 64],
                                       swap[64*(lane/2) +: 64]);
      end else if (mask[lane]) begin
        line[32*lane +: 32] = alu(op, 0, {32'd0, old[32*lane +: 32]}, {32'd0, operand[32*lane +: 32]},
                                  {32'd0, swap[32*lane +: 32]});
      end
    end
    return line;
  endfunction

  function automatic bit [255:0] lane_bits(bit [7:0] mask);
    bit [255:0] bits;
    for (int lane = 0; lane < 8; lane++)
      bits[32*lane +: 32] = mask[lane] ? 32'hFFFF_FFFF : 32'd0;
    return bits;
  endfunction

  function automatic bit [31:0] lane_strobes(bit [7:0] mask);
    bit [31:0] strobes;
    for (int lane = 0; lane < 8; lane++)
      strobes[4*lane +: 4] = mask[lane] ? 4'hF : 4'h0;
    return strobes;
  endfunction

  function automatic bit [255:0] apply_strobes(bit [255:0] old, bit [255:0] data, bit [31:0] strobes);
    for (int i = 0; i < 32; i++)
      if (strobes[i])
        old[8*i +: 8] = data[8*i +: 8];
    return old;
  endfunction

  function automatic bit [3:0] code_to_op(bit [5:0] code);
    if (code >= 6'h20 && code <= 6'h27)
      return 4'(code - 6'h20);
    if (code == 6'h30)
      return 4'd8;
    return 4'd9;
  endfunction

  function automatic bit code_supported(bit [5:0] code);
    return (code >= 6'h20 && code <= 6'h27) || code == 6'h30 || code == 6'h31;
  endfunction

  // Lane mask from the first beat's strobes, in 32-bit lanes.
  function automatic bit [7:0] strobe_mask(bit [31:0] strobes, bit wide);
    bit [7:0] mask;
    for (int lane = 0; lane < 8; lane++)
      mask[lane] = &strobes[4*lane +: 4];
    if (wide)
      for (int pair = 0; pair < 4; pair++) begin
        mask[2*pair] = mask[2*pair] & mask[2*pair+1];
        mask[2*pair+1] = mask[2*pair];
      end
    return mask;
  endfunction

endpackage
