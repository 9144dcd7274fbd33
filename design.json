{
  "top": "gather",
  "files": [
    "rtl/gather_clock_gate.sv",
    "rtl/gather_reset_sync.sv",
    "rtl/gather_booth_multiplier.sv",
    "rtl/gather_divide_round.sv",
    "rtl/gather_select_adder.sv",
    "rtl/gather_prefix_adder.sv",
    "rtl/gather_sram_desc.sv",
    "rtl/gather_rf_record.sv",
    "rtl/gather_rf_bank.sv",
    "rtl/gather_front.sv",
    "rtl/gather_index.sv",
    "rtl/gather_lane.sv",
    "rtl/gather_coalescer.sv",
    "rtl/gather_tracker.sv",
    "rtl/gather_xbar.sv",
    "rtl/gather_assembly.sv",
    "rtl/gather_csr.sv",
    "rtl/gather.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "aclk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gather_tb",
    "files": [
      "tb/gather_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=patterns",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=errors",
      "+test=registers",
      "+test=resets",
      "+test=resets +seed=2",
      "+test=wide",
      "+test=merges",
      "+test=ordering"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gather_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
