// Two 32-bit atomic lanes that also act as one 64-bit lane.
module tl_atomic_pair (
  input  wire [63:0] old_value,            // forwarded, the late input
  input  wire [63:0] operand,
  input  wire [63:0] swap_value,
  input  wire        wide,
  input  wire        subtract,             // maximum and minimum
  input  wire        signed_compare,
  input  wire [8:0]  select_low,           // one-hot, see tl_atomic
  input  wire [8:0]  select_high,
  output wire [63:0] new_value
);

  wire [31:0] old_low;
  wire [31:0] old_high;
  wire [31:0] operand_low;
  wire [31:0] operand_high;
  wire [31:0] swap_low;
  wire [31:0] swap_high;

  assign old_low = old_value[31:0];
  assign old_high = old_value[63:32];
  assign operand_low = operand[31:0];
  assign operand_high = operand[63:32];
  assign swap_low = swap_value[31:0];
  assign swap_high = swap_value[63:32];

  // ADDER INPUTS
  // A signed comparison flips the sign bit of both sides and compares
  // unsigned, so one adder serves ADD and the four comparisons.
  wire        flip_low;
  wire        flip_high;
  wire [31:0] a_low;
  wire [31:0] a_high;
  wire [31:0] b_low_plain;
  wire [31:0] b_high_plain;
  wire [31:0] b_low;
  wire [31:0] b_high;

  assign flip_low = signed_compare & ~wide;
  assign flip_high = signed_compare;
  assign a_low = {old_low[31] ^ flip_low, old_low[30:0]};
  assign a_high = {old_high[31] ^ flip_high, old_high[30:0]};
  assign b_low_plain = {operand_low[31] ^ flip_low, operand_low[30:0]};
  assign b_high_plain = {operand_high[31] ^ flip_high, operand_high[30:0]};
  assign b_low = subtract ? ~b_low_plain : b_low_plain;
  assign b_high = subtract ? ~b_high_plain : b_high_plain;

  // CARRY SELECT ON THE UPPER LANE
  wire [32:0] sum_low;
  wire [32:0] sum_high_0;
  wire [32:0] sum_high_1;
  wire        carry_into_high;
  wire [32:0] sum_high;

  assign sum_low = {1'b0, a_low} + {1'b0, b_low} + {32'd0, subtract};
  assign sum_high_0 = {1'b0, a_high} + {1'b0, b_high};
  assign sum_high_1 = {1'b0, a_high} + {1'b0, b_high} + 33'd1;
  assign carry_into_high = wide ? sum_low[32] : subtract;
  assign sum_high = carry_into_high ? sum_high_1 : sum_high_0;

  // COMPARISONS
  wire not_less_low;
  wire not_less_high;
  wire equal_low_only;
  wire equal_high_only;
  wire equal_low;
  wire equal_high;

  assign not_less_high = sum_high[32];
  assign not_less_low = wide ? sum_high[32] : sum_low[32];
  assign equal_low_only = old_low == operand_low;
  assign equal_high_only = old_high == operand_high;
  assign equal_low = equal_low_only & (equal_high_only | ~wide);
  assign equal_high = equal_high_only & (equal_low_only | ~wide);

  // RESULTS
  assign new_value[31:0] = ({32{select_low[0]}} & old_low)
                         | ({32{select_low[1]}} & sum_low[31:0])
                         | ({32{select_low[2]}} & (old_low & ~operand_low))
                         | ({32{select_low[3]}} & (old_low ^ operand_low))
                         | ({32{select_low[4]}} & (old_low | operand_low))
                         | ({32{select_low[5]}} & (not_less_low ? old_low : operand_low))
                         | ({32{select_low[6]}} & (not_less_low ? operand_low : old_low))
                         | ({32{select_low[7]}} & operand_low)
                         | ({32{select_low[8]}} & (equal_low ? swap_low : old_low));

  assign new_value[63:32] = ({32{select_high[0]}} & old_high)
                          | ({32{select_high[1]}} & sum_high[31:0])
                          | ({32{select_high[2]}} & (old_high & ~operand_high))
                          | ({32{select_high[3]}} & (old_high ^ operand_high))
                          | ({32{select_high[4]}} & (old_high | operand_high))
                          | ({32{select_high[5]}} & (not_less_high ? old_high : operand_high))
                          | ({32{select_high[6]}} & (not_less_high ? operand_high : old_high))
                          | ({32{select_high[7]}} & operand_high)
                          | ({32{select_high[8]}} & (equal_high ? swap_high : old_high));

endmodule
