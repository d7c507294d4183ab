{
  "top": "ilminster_rfe",
  "files": [
    "build/eco/src/rtl/rfe_pkg.sv",
    "build/eco/src/rtl/ack_collector.sv",
    "build/eco/src/rtl/ack_collector_pick.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/completion.sv",
    "build/eco/src/rtl/context_table.sv",
    "build/eco/src/rtl/descriptor_pipeline.sv",
    "build/eco/src/rtl/egress_port.sv",
    "build/eco/src/rtl/fanout.sv",
    "build/eco/src/rtl/ilminster_rfe.sv",
    "build/eco/src/rtl/ingress.sv",
    "build/eco/src/rtl/ingress_skid.sv",
    "build/eco/src/rtl/mbist_controller.sv",
    "build/eco/src/rtl/order_table.sv",
    "build/eco/src/rtl/pass_through.sv",
    "build/eco/src/rtl/port_control.sv",
    "build/eco/src/rtl/reset_pipeline.sv",
    "build/eco/src/rtl/sram_128x64.sv",
    "build/eco/src/rtl/sram_256x32.sv",
    "build/eco/src/rtl/sram_256x64.sv",
    "build/eco/src/rtl/sram_64x256.sv",
    "build/eco/src/rtl/volume_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0666,
      "target_ns": 1.0666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ilminster_rfe_tb",
    "files": [
      "build/eco/src/tb/rfe_tb_pkg.sv",
      "build/eco/src/tb/ilminster_rfe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=packing",
      "+test=mbist",
      "+test=mbist_fault +mbist_fault=u_egress_remote1.u_buffer2,u_order_table.u_way1",
      "+test=ordering",
      "+test=config",
      "+test=acks",
      "+test=fence",
      "+test=backpressure",
      "+test=reset",
      "+test=passthrough",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/rfe_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
