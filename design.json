{
  "top": "kvs_slice",
  "files": [
    "rtl/kvs_pkg.sv",
    "rtl/kvs_bist_collar.sv",
    "rtl/kvs_bucket.sv",
    "rtl/kvs_clear.sv",
    "rtl/kvs_clock_gate.sv",
    "rtl/kvs_core.sv",
    "rtl/kvs_counters.sv",
    "rtl/kvs_hash.sv",
    "rtl/kvs_ingress.sv",
    "rtl/kvs_issue.sv",
    "rtl/kvs_item.sv",
    "rtl/kvs_keycmp.sv",
    "rtl/kvs_lowest_one.sv",
    "rtl/kvs_mbist.sv",
    "rtl/kvs_reset_sync.sv",
    "rtl/kvs_revision_bit.sv",
    "rtl/kvs_ring_bridge.sv",
    "rtl/kvs_ring_node.sv",
    "rtl/kvs_ring_queue.sv",
    "rtl/kvs_rspq.sv",
    "rtl/kvs_slice.sv",
    "rtl/kvs_sram.sv",
    "rtl/kvs_sync.sv",
    "rtl/kvs_tap.sv",
    "rtl/kvs_tap_fsm.sv",
    "rtl/kvs_write_buffer.sv",
    "rtl/kvs_writeback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kvs_slice_tb",
    "files": [
      "tb/macros/kvs_sram_fault_pkg.sv",
      "tb/kvs_ref_model.sv",
      "tb/kvs_host.sv",
      "tb/kvs_ring_controller.sv",
      "tb/kvs_edge_watch.sv",
      "tb/kvs_tap_driver.sv",
      "tb/kvs_slice_tb.sv"
    ],
    "inc": [],
    "defines": {
      "KVS_EXPECTED_IDCODE": "34B56001",
      "KVS_EXPECTED_ID": "4B565303"
    },
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mbist_all",
      "+test=mbist_fault",
      "+test=pipeline",
      "+test=stress",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=ring",
      "+test=tap",
      "+test=bist_reset",
      "+test=write_buffer",
      "+test=scan_bypass"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/kvs_ref_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_requests_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
