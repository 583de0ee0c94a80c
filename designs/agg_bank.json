{
  "top": "agg_bank",
  "files": [
    "rtl/quelea_pkg.sv",
    "rtl/quelea_clock_gate.sv",
    "rtl/agg_sram_2p.sv",
    "rtl/agg_bank_port.sv",
    "rtl/agg_bank_control.sv",
    "rtl/agg_bank_lookup.sv",
    "rtl/agg_bank_accumulate.sv",
    "rtl/agg_bank_spill_queue.sv",
    "rtl/agg_bank_credit.sv",
    "rtl/agg_bank.sv",
    "rtl/macros/fakeregfile_128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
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
    "top": "agg_bank_tb",
    "files": [
      "tb/agg_bank_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=forward +seed=2",
      "+test=spill +seed=3",
      "+test=flush +seed=4",
      "+test=reset +seed=5",
      "+test=reset_min +seed=6",
      "+test=random +seed=7",
      "+test=random +seed=8",
      "+test=random +seed=9",
      "+test=random +seed=10",
      "+test=random +seed=11",
      "+test=accumulate +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/agg_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/agg_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
