{
  "top": "ilminster_rfe",
  "files": [
    "rtl/rfe_pkg.sv",
    "rtl/ack_collector.sv",
    "rtl/ack_collector_pick.sv",
    "rtl/clock_gate.sv",
    "rtl/completion.sv",
    "rtl/context_table.sv",
    "rtl/descriptor_pipeline.sv",
    "rtl/egress_port.sv",
    "rtl/fanout.sv",
    "rtl/ilminster_rfe.sv",
    "rtl/ingress.sv",
    "rtl/ingress_skid.sv",
    "rtl/mbist_controller.sv",
    "rtl/order_table.sv",
    "rtl/pass_through.sv",
    "rtl/port_control.sv",
    "rtl/reset_pipeline.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/volume_table.sv"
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
      "tb/rfe_tb_pkg.sv",
      "tb/ilminster_rfe_tb.sv"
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
  "model": "model/rfe_model.py",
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
