{
  "top": "hje_lane",
  "files": [
    "build/rev_b/rtl/common/hje_clock_gate.v",
    "build/rev_b/rtl/lane/hje_lane.v",
    "build/rev_b/rtl/lane/hje_lane_fill.v",
    "build/rev_b/rtl/lane/hje_lane_flush.v",
    "build/rev_b/rtl/lane/hje_lane_hash.v",
    "build/rev_b/rtl/lane/hje_lane_histogram.v",
    "build/rev_b/rtl/lane/hje_lane_input_fifo.v",
    "build/rev_b/rtl/lane/hje_lane_page_read.v",
    "build/rev_b/rtl/lane/hje_lane_write_mux.v",
    "build/rev_b/rtl/lane/hje_sram_rf128x64.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hje_tb",
    "inc": [
      "build/rev_b/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=multipass",
      "+test=backpressure",
      "+test=range",
      "+test=reset_drain_edge +verilator+rand+reset+2 +verilator+seed+1",
      "+test=scatter_lane +revision=b"
    ],
    "files": [
      "build/rev_b/rtl/common/hje_reset_sync.v",
      "build/rev_b/rtl/common/hje_sync.v",
      "build/rev_b/rtl/join/hje_join.v",
      "build/rev_b/rtl/join/hje_join_bank.v",
      "build/rev_b/rtl/join/hje_join_control.v",
      "build/rev_b/rtl/join/hje_join_hash.v",
      "build/rev_b/rtl/join/hje_join_input.v",
      "build/rev_b/rtl/join/hje_join_packer.v",
      "build/rev_b/rtl/join/hje_join_reorder.v",
      "build/rev_b/rtl/join/hje_join_request_crossbar.v",
      "build/rev_b/rtl/join/hje_join_response_crossbar.v",
      "build/rev_b/rtl/join/hje_join_spill.v",
      "build/rev_b/rtl/join/hje_join_window.v",
      "build/rev_b/rtl/join/hje_sram_256x128.v",
      "build/rev_b/rtl/top/hje_control.v",
      "build/rev_b/rtl/top/hje_page_writer.v",
      "build/rev_b/rtl/top/hje_read_path.v",
      "build/rev_b/rtl/top/hje_reset_control.v",
      "build/rev_b/rtl/top/hje_result_buffer.v",
      "build/rev_b/rtl/top/hje_ring_bridge.v",
      "build/rev_b/rtl/top/hje_ring_node.v",
      "build/rev_b/rtl/top/hje_spill_packer.v",
      "build/rev_b/rtl/top/hje_sram_256x32.v",
      "build/rev_b/rtl/top/hje_sram_256x34.v",
      "build/rev_b/rtl/top/hje_steering.v",
      "build/rev_b/rtl/top/hje_top.v",
      "build/rev_b/rtl/top/hje_write_port.v",
      "build/rev_b/model/hje_model_pkg.sv",
      "build/rev_b/tb/hje_tb.sv"
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/specification.rst",
  "model": "build/rev_b/model/hje_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/hje_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "LINQits: Big Data on Little Clients"
    ]
  }
}
