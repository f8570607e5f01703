{
  "top": "sutton_rlx",
  "files": [
    "rtl/sutton_sync.sv",
    "rtl/sutton_clock_gate.sv",
    "rtl/sutton_bank_sram.sv",
    "rtl/sutton_ingress.sv",
    "rtl/sutton_crossbar.sv",
    "rtl/sutton_merge.sv",
    "rtl/sutton_bank.sv",
    "rtl/sutton_bitmap.sv",
    "rtl/sutton_scanner.sv",
    "rtl/sutton_round.sv",
    "rtl/sutton_regs.sv",
    "rtl/sutton_reg_port.sv",
    "rtl/sutton_rlx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sutton_rlx_tb",
    "files": [
      "tb/sutton_tb_pkg.sv",
      "model/sutton_ref_pkg.sv",
      "tb/fakeregfile_128x64.sv",
      "tb/sutton_rlx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=latency",
      "+test=hazards",
      "+test=ownership",
      "+test=frontier",
      "+test=registers",
      "+test=init",
      "+test=reset_core",
      "+test=reset_port",
      "+test=reset_transfer",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sutton_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
