{
  "top": "quelea_agg",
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
    "rtl/quelea_sync.sv",
    "rtl/quelea_reset_sync.sv",
    "rtl/quelea_intake.sv",
    "rtl/quelea_control.sv",
    "rtl/quelea_hash_lane.sv",
    "rtl/quelea_lane_fifo.sv",
    "rtl/quelea_allocator.sv",
    "rtl/quelea_merge_slice.sv",
    "rtl/quelea_crossbar.sv",
    "rtl/quelea_spine_stage.sv",
    "rtl/quelea_spill_stage.sv",
    "rtl/quelea_collector.sv",
    "rtl/quelea_async_fifo.sv",
    "rtl/quelea_output_register.sv",
    "rtl/quelea_agg.sv",
    "rtl/macros/fakeregfile_128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_noc",
      "period_ns": 1.333,
      "target_ns": 1.333
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_noc_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "quelea_tb",
    "files": [
      "tb/quelea_tb_pkg.sv",
      "tb/quelea_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=peak +seed=2",
      "+test=config +seed=3",
      "+test=spill +seed=4",
      "+test=backpressure +seed=5",
      "+test=reset_core +seed=6",
      "+test=reset_noc +seed=7",
      "+test=reset_min +seed=8",
      "+test=reset_sweep +seed=9",
      "+test=latency,merge +seed=10",
      "+test=drain +seed=12",
      "+test=skewed +seed=13"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/agg_model.py",
  "macros": [
    "agg_bank",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/quelea_agg_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_rows_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
