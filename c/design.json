{
  "top": "hazel_cls",
  "files": [
    "build/r13/rtl/cls_ahb_slave.sv",
    "build/r13/rtl/cls_clock_gate.sv",
    "build/r13/rtl/cls_commit.sv",
    "build/r13/rtl/cls_cut_extract.sv",
    "build/r13/rtl/cls_key_port.sv",
    "build/r13/rtl/cls_lane.sv",
    "build/r13/rtl/cls_level1.sv",
    "build/r13/rtl/cls_level2.sv",
    "build/r13/rtl/cls_reset_cond.sv",
    "build/r13/rtl/cls_result.sv",
    "build/r13/rtl/cls_root_cut.sv",
    "build/r13/rtl/cls_rule_match.sv",
    "build/r13/rtl/cls_secded_dec.sv",
    "build/r13/rtl/cls_secded_enc.sv",
    "build/r13/rtl/cls_sram_256x128.sv",
    "build/r13/rtl/cls_sram_256x64.sv",
    "build/r13/rtl/cls_sync.sv",
    "build/r13/rtl/cls_sync_early.sv",
    "build/r13/rtl/hazel_cls.sv"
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
      "build/eco/tb/cls_model_pkg.sv",
      "build/eco/tb/hazel_cls_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets +case=basic +seed=1",
      "+test=resets +case=entries +seed=2",
      "+test=resets +case=e1 +seed=3",
      "+test=resets +case=e2 +seed=4",
      "+test=ecc",
      "+test=readback",
      "+test=ahb",
      "+test=cuts",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=ecc +seed=42"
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
      "constraints/c/flow.sdc"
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
