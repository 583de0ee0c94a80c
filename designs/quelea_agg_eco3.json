{
  "top": "quelea_agg",
  "files": [
    "build/eco3/rtl/quelea_pkg.sv",
    "build/eco3/rtl/quelea_clock_gate.sv",
    "build/eco3/rtl/agg_sram_2p.sv",
    "build/eco3/rtl/agg_bank_port.sv",
    "build/eco3/rtl/agg_bank_control.sv",
    "build/eco3/rtl/agg_bank_lookup.sv",
    "build/eco3/rtl/agg_bank_accumulate.sv",
    "build/eco3/rtl/agg_bank_spill_queue.sv",
    "build/eco3/rtl/agg_bank_credit.sv",
    "build/eco3/rtl/agg_bank.sv",
    "build/eco3/rtl/quelea_sync.sv",
    "build/eco3/rtl/quelea_reset_sync.sv",
    "build/eco3/rtl/quelea_intake.sv",
    "build/eco3/rtl/quelea_control.sv",
    "build/eco3/rtl/quelea_hash_lane.sv",
    "build/eco3/rtl/quelea_lane_fifo.sv",
    "build/eco3/rtl/quelea_allocator.sv",
    "build/eco3/rtl/quelea_merge_slice.sv",
    "build/eco3/rtl/quelea_crossbar.sv",
    "build/eco3/rtl/quelea_spine_stage.sv",
    "build/eco3/rtl/quelea_spill_stage.sv",
    "build/eco3/rtl/quelea_collector.sv",
    "build/eco3/rtl/quelea_async_fifo.sv",
    "build/eco3/rtl/quelea_output_register.sv",
    "build/eco3/rtl/quelea_agg.sv",
    "build/eco3/rtl/macros/fakeregfile_128x64.sv"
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
      "build/eco3/tb/quelea_tb_pkg.sv",
      "build/eco3/tb/quelea_tb.sv"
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
      "+test=skewed +seed=13 +revision=eco3"
    ]
  },
  "spec": "build/eco3/doc/interface.rst",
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
