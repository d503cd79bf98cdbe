{
  "top": "hazel_cls",
  "files": [
    "rtl/cls_ahb_slave.sv",
    "rtl/cls_clock_gate.sv",
    "rtl/cls_commit.sv",
    "rtl/cls_cut_extract.sv",
    "rtl/cls_key_port.sv",
    "rtl/cls_lane.sv",
    "rtl/cls_level1.sv",
    "rtl/cls_level2.sv",
    "rtl/cls_reset_cond.sv",
    "rtl/cls_result.sv",
    "rtl/cls_root_cut.sv",
    "rtl/cls_rule_match.sv",
    "rtl/cls_secded_dec.sv",
    "rtl/cls_secded_enc.sv",
    "rtl/cls_sram_256x128.sv",
    "rtl/cls_sram_256x64.sv",
    "rtl/cls_sync.sv",
    "rtl/hazel_cls.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "hazel_cls_tb",
    "files": [
      "model/cls_model_pkg.sv",
      "tb/hazel_cls_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets +seed=1",
      "+test=ecc",
      "+test=readback",
      "+test=ahb",
      "+test=cuts",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cls_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hazel_cls/setup.tcl",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
