{
  "top": "hje_lane",
  "files": [
    "rtl/common/hje_clock_gate.v",
    "rtl/lane/hje_lane.v",
    "rtl/lane/hje_lane_fill.v",
    "rtl/lane/hje_lane_flush.v",
    "rtl/lane/hje_lane_hash.v",
    "rtl/lane/hje_lane_histogram.v",
    "rtl/lane/hje_lane_input_fifo.v",
    "rtl/lane/hje_lane_page_read.v",
    "rtl/lane/hje_lane_write_mux.v",
    "rtl/lane/hje_sram_rf128x64.v"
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
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=multipass",
      "+test=backpressure",
      "+test=range",
      "+test=reset_drain_edge +verilator+rand+reset+2 +verilator+seed+1"
    ],
    "files": [
      "rtl/common/hje_reset_sync.v",
      "rtl/common/hje_sync.v",
      "rtl/join/hje_join.v",
      "rtl/join/hje_join_bank.v",
      "rtl/join/hje_join_control.v",
      "rtl/join/hje_join_hash.v",
      "rtl/join/hje_join_input.v",
      "rtl/join/hje_join_packer.v",
      "rtl/join/hje_join_reorder.v",
      "rtl/join/hje_join_request_crossbar.v",
      "rtl/join/hje_join_response_crossbar.v",
      "rtl/join/hje_join_spill.v",
      "rtl/join/hje_join_window.v",
      "rtl/join/hje_sram_256x128.v",
      "rtl/top/hje_control.v",
      "rtl/top/hje_page_writer.v",
      "rtl/top/hje_read_path.v",
      "rtl/top/hje_reset_control.v",
      "rtl/top/hje_result_buffer.v",
      "rtl/top/hje_ring_bridge.v",
      "rtl/top/hje_ring_node.v",
      "rtl/top/hje_spill_packer.v",
      "rtl/top/hje_sram_256x32.v",
      "rtl/top/hje_sram_256x34.v",
      "rtl/top/hje_steering.v",
      "rtl/top/hje_top.v",
      "rtl/top/hje_write_port.v",
      "model/hje_model_pkg.sv",
      "tb/hje_tb.sv"
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/specification.rst",
  "model": "model/hje_model_pkg.sv",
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
