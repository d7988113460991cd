{
  "top": "stlb_bank",
  "files": [
    "rtl/stlb_pkg.sv",
    "rtl/lib/stlb_sram.sv",
    "rtl/lib/stlb_clock_gate.sv",
    "rtl/lib/stlb_sync.sv",
    "rtl/bank/stlb_valid_array.sv",
    "rtl/bank/stlb_plru_array.sv",
    "rtl/bank/stlb_way_match.sv",
    "rtl/bank/stlb_bank_select.sv",
    "rtl/bank/stlb_bank_ctrl.sv",
    "rtl/bank/stlb_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "stlb_tb",
    "files": [
      "rtl/stlb_pkg.sv",
      "rtl/lib/stlb_sram.sv",
      "rtl/lib/stlb_clock_gate.sv",
      "rtl/lib/stlb_sync.sv",
      "rtl/bank/stlb_valid_array.sv",
      "rtl/bank/stlb_plru_array.sv",
      "rtl/bank/stlb_way_match.sv",
      "rtl/bank/stlb_bank_select.sv",
      "rtl/bank/stlb_bank_ctrl.sv",
      "rtl/top/stlb_reset_sync.sv",
      "rtl/top/stlb_lookup_port.sv",
      "rtl/top/stlb_arbiter.sv",
      "rtl/top/stlb_fill_port.sv",
      "rtl/top/stlb_tlbi_engine.sv",
      "rtl/top/stlb_ring_node.sv",
      "rtl/top/stlb_ring_regs.sv",
      "rtl/top/stlb_l2_fill_pipe.sv",
      "designs/stlb_bank_bench_top.sv",
      "model/stlb_model.sv",
      "tb/stlb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=conflict",
      "+test=fill_order",
      "+test=tlbi_kinds",
      "+test=tlbi_race",
      "+test=parity",
      "+test=core_reset",
      "+test=fill_disable",
      "+test=ring_reset",
      "+test=l2_pipe",
      "+test=sweep_fills",
      "+test=workload"
    ],
    "instance": "dut.u_bank_nw"
  },
  "spec": "doc/spec.rst",
  "model": "model/stlb_model.sv",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/stlb_bank.func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
