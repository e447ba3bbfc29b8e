// Whether one line falls within a run of up to four consecutive lines.
module tl_line_match (
  input  wire [38:0] line,
  input  wire [38:0] first_line,
  input  wire [38:0] last_line,
  input  wire        crosses,              // the run spans two groups of four lines
  output wire        match
);

  wire in_first_group;
  wire in_last_group;

  assign in_first_group = (line[38:2] == first_line[38:2])
                        & (line[1:0] >= first_line[1:0])
                        & (crosses | (line[1:0] <= last_line[1:0]));
  assign in_last_group = crosses
                       & (line[38:2] == last_line[38:2])
                       & (line[1:0] <= last_line[1:0]);
  assign match = in_first_group | in_last_group;

endmodule
