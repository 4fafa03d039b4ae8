{
  "top": "grysbok_rtr",
  "files": [
    "rtl/crossbar.v",
    "rtl/input_buffer.v",
    "rtl/link_receiver.v",
    "rtl/link_transmitter.v",
    "rtl/link_unit.v",
    "rtl/local_port.v",
    "rtl/regs.v",
    "rtl/regs_ahb.v",
    "rtl/regs_core.v",
    "rtl/reorder.v",
    "rtl/reorder_acks.v",
    "rtl/reorder_arbiter.v",
    "rtl/reorder_check.v",
    "rtl/reorder_context.v",
    "rtl/reorder_output.v",
    "rtl/reorder_queue.v",
    "rtl/reorder_write_queue.v",
    "rtl/route_select.v",
    "rtl/rtr_clock_gate.v",
    "rtl/rtr_crc16.v",
    "rtl/rtr_sram_256x128.v",
    "rtl/rtr_sram_256x64.v",
    "rtl/rtr_sync.v",
    "rtl/switch_alloc.v",
    "rtl/grysbok_rtr.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "grysbok_rtr_tb",
    "files": [
      "build/bench/tb/rtr_tb_pkg.sv",
      "build/bench/tb/rtr_link_peer.sv",
      "build/bench/tb/rtr_ref_model.sv",
      "build/bench/tb/rtr_mesh.sv",
      "build/bench/tb/rtr_host.sv",
      "build/bench/tb/rtr_ahb_master.sv",
      "build/bench/tb/rtr_tests.sv",
      "build/bench/tb/grysbok_rtr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=latency",
      "+test=workload",
      "+test=idle",
      "+test=retry",
      "+test=reorder",
      "+test=credits",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=regs",
      "+test=link_events",
      "+test=routes"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/bench/tb/rtr_ref_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}