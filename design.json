{
  "top": "elaenia_seq",
  "files": [
    "rtl/seq_sync.v",
    "rtl/seq_clock_gate.v",
    "rtl/seq_macro_clock_gate.v",
    "rtl/seq_sram_sp256x64.v",
    "rtl/seq_sram_tp128x64.v",
    "rtl/seq_intake.v",
    "rtl/seq_scan.v",
    "rtl/seq_trim.v",
    "rtl/seq_literal.v",
    "rtl/seq_outfifo.v",
    "rtl/seq_regs.v",
    "rtl/elaenia_seq.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "elaenia_seq_tb",
    "files": [
      "tb/elaenia_seq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=random +seed=2",
      "+test=edges",
      "+test=dense",
      "+test=backpressure",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=config",
      "+test=errors",
      "+test=capture +apb_period_ns=1",
      "+test=reset_pair"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/seq_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
