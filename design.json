{
  "top": "seamark_tl",
  "files": [
    "rtl/seamark_tl.v",
    "rtl/tl_async_fifo.v",
    "rtl/tl_atomic.v",
    "rtl/tl_atomic_pair.v",
    "rtl/tl_axi_initiator.v",
    "rtl/tl_axi_target.v",
    "rtl/tl_clock_gate.v",
    "rtl/tl_credit.v",
    "rtl/tl_epoch.v",
    "rtl/tl_err_count.v",
    "rtl/tl_fab_remote.v",
    "rtl/tl_fabric_side.v",
    "rtl/tl_inq_prefetch.v",
    "rtl/tl_inq_read.v",
    "rtl/tl_line_match.v",
    "rtl/tl_link_side.v",
    "rtl/tl_msg_beats.v",
    "rtl/tl_occ.v",
    "rtl/tl_outq_write.v",
    "rtl/tl_packetizer.v",
    "rtl/tl_peer_fifo.v",
    "rtl/tl_req_record.v",
    "rtl/tl_reset_sync.v",
    "rtl/tl_ring_node.v",
    "rtl/tl_rob_release.v",
    "rtl/tl_rob_write.v",
    "rtl/tl_rx_parse.v",
    "rtl/tl_skid_buffer.v",
    "rtl/tl_sram_1r1w.v",
    "rtl/tl_sync.v",
    "rtl/tl_tag_alloc.v",
    "rtl/tl_write_track.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_fab",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_lnk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "clk_ring",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "clk_scan",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_fab_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_lnk_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "seamark_tl_tb",
    "files": [
      "tb/tl_bench_pkg.sv",
      "tb/tl_records.sv",
      "tb/tl_ref_model.sv",
      "tb/tl_axi_master.sv",
      "tb/tl_axi_memory.sv",
      "tb/tl_link_model.sv",
      "tb/tl_ring_driver.sv",
      "tb/seamark_tl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=tags",
      "+test=atomics",
      "+test=interleave",
      "+test=credits",
      "+test=reset_link",
      "+test=reset_fabric",
      "+test=reset_ring",
      "+test=reset_edges",
      "+test=reset_all +seed=3",
      "+test=errors",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/tl_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_out_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}