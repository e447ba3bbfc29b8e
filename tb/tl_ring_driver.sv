`timescale 1ns/1ps

module tl_ring_driver (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [5:0]  node_id,
  output reg         in_valid,
  output reg  [63:0] in_data,
  input  wire        out_valid,
  input  wire [63:0] out_data
);
  import tl_bench_pkg::*;

  typedef struct {
    bit [63:0] frame;
    longint arrived;
  } frame_t;

  longint cycle;
  frame_t in_flight[$];
  bit [63:0] returned;
  bit returned_valid;

  initial begin
    in_valid = 0;
    in_data = 0;
  end

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      // From an unknown start state, the block's own reset takes two edges to act.
      if (cycle > 2 && out_valid)
        fail("ring_out_valid high during ring reset");
      in_flight.delete();
    end else begin
      if (out_valid) begin
        if (in_flight.size() == 0) begin
          fail($sformatf("ring frame %h leaves with none arriving", out_data));
        end else begin
          frame_t sent;
          bit [63:0] expected;
          sent = in_flight.pop_front();
          if (cycle != sent.arrived + 2)
            fail($sformatf("ring frame left %0d ring cycles after it arrived, not two", cycle - sent.arrived));
          expected = sent.frame;
          if (sent.frame[61:56] == node_id && !sent.frame[62])
            expected[62] = 1;
          if (out_data[63:32] != expected[63:32] || (sent.frame[62] || sent.frame[61:56] != node_id || sent.frame[63])
                                                     && out_data[31:0] != expected[31:0])
            fail($sformatf("ring frame %h came back as %h", sent.frame, out_data));
          returned = out_data;
          returned_valid = 1;
        end
      end
      if (in_valid) begin
        frame_t arriving;
        arriving.frame = in_data;
        arriving.arrived = cycle;
        in_flight.push_back(arriving);
      end
    end
  end

  // Accesses wake a port delay after an edge, once the loop above has taken it.
  task automatic next_cycle();
    @(posedge clk);
    #(PORT_DELAY);
  endtask

  task automatic access(input bit write, input bit [15:0] addr, input bit [31:0] data, output bit [31:0] result,
                        input int node = -1);
    bit [63:0] frame;
    int waited;
    frame = {write, 1'b0, (node < 0) ? node_id : 6'(node), 8'd0, addr, data};
    while (!rst_n)
      next_cycle();
    next_cycle();
    returned_valid = 0;
    in_valid <= 1;
    in_data <= frame;
    next_cycle();
    in_valid <= 0;
    waited = 0;
    while (!returned_valid && waited < 16) begin
      next_cycle();
      waited++;
    end
    if (!returned_valid) begin
      if (rst_n)
        fail($sformatf("ring frame %h did not come back", frame));
      result = 0;
      return;
    end
    result = returned[31:0];
  endtask

  task automatic read(input bit [15:0] addr, output bit [31:0] result);
    access(0, addr, 0, result);
  endtask

  task automatic write(input bit [15:0] addr, input bit [31:0] data);
    bit [31:0] ignored;
    access(1, addr, data, ignored);
  endtask

endmodule
