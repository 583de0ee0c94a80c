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
    "top": "quelea_tb",
    "files": [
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
    ],
    "instance": "dut.g_bank[0].u_bank"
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
