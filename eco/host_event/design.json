{
  "top": "grysbok_rtr",
  "files": [
    "build/eco/host_event/rtl/crossbar.v",
    "build/eco/host_event/rtl/input_buffer.v",
    "build/eco/host_event/rtl/link_receiver.v",
    "build/eco/host_event/rtl/link_transmitter.v",
    "build/eco/host_event/rtl/link_unit.v",
    "build/eco/host_event/rtl/local_port.v",
    "build/eco/host_event/rtl/regs.v",
    "build/eco/host_event/rtl/regs_ahb.v",
    "build/eco/host_event/rtl/regs_core.v",
    "build/eco/host_event/rtl/reorder.v",
    "build/eco/host_event/rtl/reorder_acks.v",
    "build/eco/host_event/rtl/reorder_arbiter.v",
    "build/eco/host_event/rtl/reorder_check.v",
    "build/eco/host_event/rtl/reorder_context.v",
    "build/eco/host_event/rtl/reorder_output.v",
    "build/eco/host_event/rtl/reorder_queue.v",
    "build/eco/host_event/rtl/reorder_write_queue.v",
    "build/eco/host_event/rtl/route_select.v",
    "build/eco/host_event/rtl/rtr_clock_gate.v",
    "build/eco/host_event/rtl/rtr_crc16.v",
    "build/eco/host_event/rtl/rtr_sram_256x128.v",
    "build/eco/host_event/rtl/rtr_sram_256x64.v",
    "build/eco/host_event/rtl/rtr_sync.v",
    "build/eco/host_event/rtl/switch_alloc.v",
    "build/eco/host_event/rtl/grysbok_rtr.v"
  ],
  "inc": [
    "build/eco/host_event/rtl"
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
      "build/eco/host_event/tb/rtr_tb_pkg.sv",
      "build/eco/host_event/tb/rtr_link_peer.sv",
      "build/eco/host_event/tb/rtr_ref_model.sv",
      "build/eco/host_event/tb/rtr_mesh.sv",
      "build/eco/host_event/tb/rtr_host.sv",
      "build/eco/host_event/tb/rtr_ahb_master.sv",
      "build/eco/host_event/tb/rtr_tests.sv",
      "build/eco/host_event/tb/grysbok_rtr_tb.sv"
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
  "model": "build/eco/host_event/tb/rtr_ref_model.sv",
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
