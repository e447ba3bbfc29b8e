`timescale 1ns/1ps

package tl_records_pkg;
  import tl_bench_pkg::*;

  typedef class tl_txn;

  // One read tag as the block should send it, and what the peer did with it.
  class tl_tag_rec;
    int seq;
    int peer;
    bit [38:0] line;
    int len;                          // beats minus one
    bit atomic;
    tl_txn owner;
    bit sent;
    int tag;
    bit [1:0] epoch;
    int generation;
    bit answered;
    bit [1:0] resp;
    bit poisoned;
    bit [255:0] data[2];
    realtime arrive_time;
    bit eligible;                     // no older tag pending when its last beat arrived
    bit released;
    bit may_fail;
    bit dead;
  endclass

  // One transfer at the target port.
  class tl_txn;
    int kind;                         // 0 read, 1 write, 2 atomic
    int seq;
    int order;                        // AR and AW acceptance order
    bit [5:0] id;
    bit [47:0] addr;
    int len;                          // AxLEN
    bit [2:0] size;
    bit [1:0] burst;
    bit [5:0] user;
    bit [255:0] data[$];
    bit [31:0] strb[$];
    bit local_error;
    int peer;
    tl_tag_rec tags[$];
    int r_beats;

    // write ack
    bit sent;
    int slot;
    bit [1:0] epoch;
    int generation;
    bit acked;
    bit [1:0] ack_resp;
    bit may_fail;
    bit dead;
    bit b_done;

    // atomic
    bit [3:0] op;
    bit wide;
    bit [7:0] mask;
    bit [255:0] expect_old;
    bit expect_known;

    function bit [38:0] line();
      return addr[43:5];
    endfunction
  endclass

  // One request that a remote peer sends to the block.
  class tl_remote_req;
    int peer;
    bit [2:0] kind;
    int id;
    bit [1:0] epoch;
    bit [38:0] line;
    int len;
    bit [255:0] data[$];
    bit [31:0] strb[$];
    bit strobed;
    bit poison[$];
    bit [3:0] op;
    bit wide;
    bit [7:0] mask;
    bit [255:0] operand;
    bit [255:0] swap;
    bit [255:0] expect_data[$];
    bit [1:0] expect_resp;
    bit data_known;
    bit contested;                    // outcome judged by the serial order check
    bit may_fail;
    bit forgotten;
    bit answered;
    bit [1:0] got_resp;
    bit [255:0] got_data;
    int order;
    realtime answer_time;
  endclass

  // One message on the link, in either direction.
  class tl_link_msg;
    bit [63:0] header;
    bit [255:0] beats[$];
    bit poison[$];
    bit strobed;
    bit [31:0] strobes[$];            // one word for each data beat
    bit strobe_lost[$];               // its strobe beat was poisoned
    int flit_data;                    // data beats still covered by the last strobe beat
    realtime header_time;
    realtime due;
    tl_tag_rec rec;
    tl_txn txn;
    tl_remote_req req;
  endclass

endpackage
